# release 1.4 tests
AGE_MISSES := eco/age/misses
AGE_MAKE := $(MAKE) --no-print-directory
AGE_JOBS ?= 3

# Release 1.4's top testbench is release 1.3's (build/eco_scrub/tb) with eco/age/wfq_tb.patch, which takes the scrub
# out of its comments and messages, because release 1.4 has none.
AGE_TB := build/eco_age/tb/wfq_tb.sv
AGE_TB_PATCH := eco/age/wfq_tb.patch

build/eco_age/tb.hash: FORCE
	$(call hash_inputs,tb/wfq_tb.sv $(SCRUB_TB_PATCH) $(AGE_TB_PATCH),eco age tb)

build/eco_age/tb.done: build/eco_age/tb.hash
	@test -f build/eco_scrub/tb.done || { echo "eco-age-tb: FAIL, no $(SCRUB_TB) (make eco-scrub-tb)" >&2; exit 1; }
	rm -rf $@ build/eco_age/tb build/eco_age/tb_staging
	mkdir -p build/eco_age/tb_staging/tb
	cp $(SCRUB_TB) build/eco_age/tb_staging/tb/
	@echo "patch -p1 < $(AGE_TB_PATCH)"
	@if ! patch -d build/eco_age/tb_staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$(AGE_TB_PATCH); then \
	  echo "eco-age-tb: FAIL, $(AGE_TB_PATCH) does not apply to $(SCRUB_TB)" >&2; exit 1; \
	fi
	mv build/eco_age/tb_staging/tb build/eco_age/tb
	rmdir build/eco_age/tb_staging
	touch $@

.PHONY: eco-age-tb
eco-age-tb: build/eco_age/tb.done

# onebank on release 1.4's copy, built as onebank-eco builds it
build/eco_age/onebank/obj/bench: build/eco_age/rtl.done build/eco_age/tb.done designs/wfq_top_age.json
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module wfq_tb \
	  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
	  --build-jobs $(AGE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Mdir $(dir $@) -o bench \
	  $(call design_files,designs/wfq_top_age.json) tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v $(AGE_TB) \
	  > $(dir $@)../build.log 2>&1 || { tail -n 20 $(dir $@)../build.log; exit 1; }

.PHONY: onebank-age
onebank-age: build/eco_age/onebank/obj/bench
	@status=0; \
	log=build/eco_age/onebank/onebank.log; \
	build/eco_age/onebank/obj/bench +test=onebank +period_ns=1.176 > $$log 2>&1 || true; \
	grep '^FIGURE\|moved' $$log || true; \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then passed=1; else passed=0; fi; \
	$(call scrub_outcome,onebank,$(AGE_RTL),$$log,$$passed,$(AGE_MISSES)); \
	exit $$status

# The ages' test runs about 300,000 cycles, so it is built with Verilator, without optimisation to keep the build
# short.
AGE_BANK_FILES := wfq_enqueue.sv wfq_multiply.sv sram_flow_128x64.sv
AGE_BANK_BUILD := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module age_bank_tb --x-initial unique --x-assign unique --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  -o bench tests/directed/age_bank_tb.sv tb/macros/fakeregfile_128x64.v

# age bank test: copy, RTL folder, misses list or nothing, other files of the copy's enqueue
define age_bank
	@mkdir -p build/eco_age/age_bank/$(1)
	@status=0; \
	log=build/eco_age/age_bank/$(1)/age_bank.log; \
	$(AGE_BANK_BUILD) -Mdir build/eco_age/age_bank/$(1)/obj $(addprefix $(2)/,$(AGE_BANK_FILES) $(4)) \
	  > build/eco_age/age_bank/$(1)/build.log 2>&1 || { tail -n 20 build/eco_age/age_bank/$(1)/build.log; exit 1; }; \
	build/eco_age/age_bank/$(1)/obj/bench > $$log 2>&1 || true; \
	grep '^FIGURE\|^AGE BANK' $$log || true; \
	if grep -q '^AGE BANK PASS' $$log && ! grep -q 'AGE BANK FAIL' $$log; then passed=1; else passed=0; fi; \
	$(call scrub_outcome,age_bank,$(2),$$log,$$passed,$(3)); \
	exit $$status
endef

.PHONY: age-bank age-bank-scrub age-bank-fault
age-bank: build/eco_age/rtl.done
	$(call age_bank,age,$(AGE_RTL),,)

age-bank-scrub:
	@test -f build/eco_scrub/rtl.done || { echo "age-bank-scrub: FAIL, no $(SCRUB_RTL) (make eco-scrub-rtl)" >&2; exit 1; }
	$(call age_bank,scrub,$(SCRUB_RTL),$(AGE_MISSES),wfq_scrub.sv)

# Edits of the ages in the enqueue, each planted alone in a copy
AGE_FAULT_STILL := 's/age_low\[f\] <= kept \&\& (crossed || age_low\[f\]);/age_low[f] <= kept \&\& age_low[f];/'
AGE_FAULT_FLOW67 := 's/assign port_aged = age_high\[port_flow\];/assign port_aged = age_high[port_flow] \&\& port_flow != 9'"'"'d67;/'
AGE_FAULT_FLOW226 := 's/assign kept = rst_n \&\& !(age_write \&\& (stage3_flow == 9'"'"'(f)));/assign kept = (f == 226) ^ (rst_n \&\& !(age_write \&\& (stage3_flow == 9'"'"'(f))));/'

# Ages that never advance; a read that takes V at an age of one; a tag write that leaves the age as it was; a read
# that never takes V; ages that advance in every cycle but those in which V enters a new multiple of 2^45; the high
# bit loaded from the low one in every other cycle instead (top mutant 0); the read of flow 67 at an age of two, and
# flow 226's age, left as they were (slice mutants 0 and 19); flow 300 read as two always; and flow 400's low bit held
# at one.
AGE_FAULTS := \
  $(AGE_FAULT_STILL) \
  's/assign port_aged = age_high\[port_flow\];/assign port_aged = age_low[port_flow];/' \
  's/assign kept = rst_n \&\& !(age_write \&\& (stage3_flow == 9'"'"'(f)));/assign kept = rst_n;/' \
  's/stage1_aged <= port_aged;/stage1_aged <= 1'"'"'b0;/' \
  's/assign crossed = time_q\[45\] ^ time_bit_q;/assign crossed = !(time_q[45] ^ time_bit_q);/' \
  's/age_high\[f\] <= kept \&\& (crossed ? age_low\[f\] : age_high\[f\]);/age_high[f] <= kept \&\& (!crossed ? age_low[f] : age_high[f]);/' \
  $(AGE_FAULT_FLOW67) \
  $(AGE_FAULT_FLOW226) \
  's/assign port_aged = age_high\[port_flow\];/assign port_aged = age_high[port_flow] || port_flow == 9'"'"'d300;/' \
  's/age_low\[f\] <= kept \&\& (crossed || age_low\[f\]);/age_low[f] <= (kept \&\& (crossed || age_low[f])) || f == 400;/'

age-bank-fault: build/eco_age/rtl.done
	@status=0; number=0; \
	for fault in $(AGE_FAULTS); do \
	  number=$$((number + 1)); \
	  work=build/eco_age/age_bank/fault$$number; \
	  rm -rf $$work; mkdir -p $$work/rtl; \
	  cp $(addprefix $(AGE_RTL)/,$(AGE_BANK_FILES)) $$work/rtl/; \
	  sed -i "$$fault" $$work/rtl/wfq_enqueue.sv; \
	  if cmp -s $(AGE_RTL)/wfq_enqueue.sv $$work/rtl/wfq_enqueue.sv; then echo "age_bank: FAIL, fault $$number not planted"; exit 1; fi; \
	  ( $(AGE_BANK_BUILD) -Mdir $$work/obj $(addprefix $$work/rtl/,$(AGE_BANK_FILES)) > $$work/build.log 2>&1 \
	    && $$work/obj/bench > $$work/age_bank.log 2>&1 ) & \
	  if [ $$((number % $(AGE_JOBS))) = 0 ]; then wait; fi; \
	done; \
	wait; \
	for work in $$(seq -f build/eco_age/age_bank/fault%g 1 $$number); do \
	  if [ ! -s $$work/age_bank.log ]; then echo "age_bank, fault $${work##*fault}: FAIL, no log"; tail -n 20 $$work/build.log; status=1; \
	  elif grep -q '^AGE BANK PASS' $$work/age_bank.log; then echo "age_bank, fault $${work##*fault}: missed"; status=1; \
	  else echo "age_bank, fault $${work##*fault}: caught (misreads: $$(sed -n 's/^FIGURE age_bank_misreads //p' $$work/age_bank.log))"; fi; \
	done; \
	exit $$status

# The wrap test takes one slice's V past 2^48 in about two million cycles, so it is built with Verilator and
# optimised. Every flow is re-enqueued once its last tag lies 2^47 to 2^48 behind V.
AGE_SLICE_FILES = $(notdir $(call design_files,designs/wfq_slice_age.json))
AGE_WRAP_BUILD := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module age_wrap_tb --x-initial unique --x-assign unique --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -o bench tests/directed/age_wrap_tb.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v

# wrap test: work folder, RTL folder
define age_wrap
	mkdir -p $(1); \
	$(AGE_WRAP_BUILD) -Mdir $(1)/obj $(addprefix $(2)/,$(AGE_SLICE_FILES)) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }; \
	$(1)/obj/bench > $(1)/age_wrap.log 2>&1 || true
endef

.PHONY: age-wrap age-wrap-fault
age-wrap: build/eco_age/rtl.done
	@status=0; \
	$(call age_wrap,build/eco_age/age_wrap/age,$(AGE_RTL)); \
	grep '^FIGURE\|^AGE WRAP' build/eco_age/age_wrap/age/age_wrap.log || true; \
	if grep -q '^AGE WRAP PASS' build/eco_age/age_wrap/age/age_wrap.log; then echo "age_wrap: PASS on $(AGE_RTL)"; \
	else echo "age_wrap: FAIL on $(AGE_RTL), see build/eco_age/age_wrap/age/age_wrap.log"; status=1; fi; \
	exit $$status

# ages that never advance, and slice mutants 0 and 19, each in a copy of its own and side by side
age-wrap-fault: build/eco_age/rtl.done
	@status=0; number=0; \
	for fault in $(AGE_FAULT_STILL) $(AGE_FAULT_FLOW67) $(AGE_FAULT_FLOW226); do \
	  number=$$((number + 1)); \
	  work=build/eco_age/age_wrap/fault$$number; \
	  rm -rf $$work; mkdir -p $$work/rtl; \
	  cp $(addprefix $(AGE_RTL)/,$(AGE_SLICE_FILES)) $$work/rtl/; \
	  sed -i "$$fault" $$work/rtl/wfq_enqueue.sv; \
	  if cmp -s $(AGE_RTL)/wfq_enqueue.sv $$work/rtl/wfq_enqueue.sv; then echo "age_wrap: FAIL, fault $$number not planted"; exit 1; fi; \
	  ( $(call age_wrap,$$work,$$work/rtl) ) & \
	  if [ $$((number % $(AGE_JOBS))) = 0 ]; then wait; fi; \
	done; \
	wait; \
	for number in 1 2 3; do \
	  log=build/eco_age/age_wrap/fault$$number/age_wrap.log; \
	  if [ ! -s $$log ]; then echo "age_wrap, fault $$number: FAIL, no log"; status=1; \
	  elif grep -q '^AGE WRAP PASS' $$log; then echo "age_wrap, fault $$number: missed"; status=1; \
	  else echo "age_wrap, fault $$number: caught ($$(grep -m 1 'AGE WRAP FAIL' $$log | sed 's/^AGE WRAP FAIL: //'))"; fi; \
	done; \
	exit $$status

# The directed tests on release 1.4's copy. Release 1.4 has no scrub, so scrub_pair, which counts the scrub's
# visits, does not apply. bank_pair sees the lost two-place reuse only through a scrub's forced holds, so its two
# planted faults are listed misses in eco/age/directed_misses, and age_pair, which times weight reads on a bank that
# two flows share, is given both of them and the second block's grant inverted.
AGE_DIRECTED := --rtl $(AGE_RTL) --misses eco/age/directed_misses --out build/eco_age/directed

# age pair: RTL folder, name
define age_pair
	mkdir -p build/eco_age/directed; \
	iverilog -g2012 -s age_pair_tb -o build/eco_age/directed/$(2).vvp tests/directed/age_pair_tb.sv $(1)/*.sv \
	  tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> build/eco_age/directed/$(2)_compile.log \
	  || { cat build/eco_age/directed/$(2)_compile.log; exit 1; }; \
	vvp -n build/eco_age/directed/$(2).vvp > build/eco_age/directed/$(2).log
endef

# age pair fault: name, sed arguments for wfq_enqueue.sv
define age_pair_fault
	rtl=build/eco_age/directed/fault_age_pair; \
	rm -rf $$rtl; mkdir -p build/eco_age/directed; cp -r $(AGE_RTL) $$rtl; \
	sed -i $(2) $$rtl/wfq_enqueue.sv; \
	if cmp -s $(AGE_RTL)/wfq_enqueue.sv $$rtl/wfq_enqueue.sv; then echo "age_pair: FAIL, $(1) not planted"; exit 1; fi; \
	$(call age_pair,$$rtl,age_pair_fault); \
	if grep -q 'AGE PAIR PASS' build/eco_age/directed/age_pair_fault.log; then echo "age_pair $(1): fault missed"; status=1; \
	else echo "age_pair $(1): fault caught"; fi
endef

.PHONY: directed-age directed-age-fault
directed-age: build/eco_age/rtl.done
	@status=0; \
	tests/directed/run.sh $(AGE_DIRECTED) || status=1; \
	$(call age_pair,$(AGE_RTL),age_pair); \
	grep '^FIGURE\|AGE PAIR' build/eco_age/directed/age_pair.log; \
	grep -q 'AGE PAIR PASS' build/eco_age/directed/age_pair.log || status=1; \
	exit $$status

# age_pair on bank_pair's two faults (a descriptor two behind one of its flow that reads the flow state, and the
# second block inverted on each advance), then on the second block's weight-write grant inverted
directed-age-fault: build/eco_age/rtl.done
	@status=0; \
	tests/directed/run.sh --fault $(AGE_DIRECTED) || status=1; \
	$(call age_pair_fault,two behind,-e 's/port_follows2 <= port_load_flow == stage1_desc\[44:36\];/port_follows2 <= 1'"'"'b0;/'); \
	$(call age_pair_fault,second block,-e 's/chain2_blocked <= chain_blocked;/chain2_blocked <= !chain_blocked;/'); \
	$(call age_pair_fault,grant inverted,-f tests/cases/enqueue_chain2_grant_inverted.sed); \
	exit $$status

.PHONY: xcheck-age xcheck-age-fault
xcheck-age: build/eco_age/rtl.done
	scripts/xcheck/run.sh --rtl $(AGE_RTL) --out build/eco_age/xcheck

xcheck-age-fault: build/eco_age/rtl.done
	scripts/xcheck/run.sh --fault --rtl $(AGE_RTL) --out build/eco_age/xcheck

# The proofs of slice mutant 97 (96 in release 1.4's draw) and top mutant 91 on release 1.4's copy. Slice mutant 10
# and top mutant 93 lay in the scrub, which release 1.4 removes.
.PHONY: mutant-proofs-age
mutant-proofs-age: build/eco_age/rtl.done
	tests/proofs/age/run.sh --rtl $(AGE_RTL) $(ROOT)/build/eco_age/proofs

# Every check of release 1.4's copy, in order. CI runs them but the coverage and mutants of both levels, the
# proofs and onebank-age, whose run the bench check already makes on this copy. The slice's mutants come last
# because slice mutants 0 and 19, in the ages, survive the bench and hold that level below its bar.
.PHONY: test-age test-age-ci
test-age:
	$(AGE_MAKE) eco-scrub-rtl
	$(AGE_MAKE) eco-scrub-tb
	$(AGE_MAKE) eco-age-rtl
	$(AGE_MAKE) eco-age-tb
	signoff run signoff/wfq_slice_age.toml --only lock,design,bench -j $(AGE_JOBS) --out build/signoff/age_slice_bench
	signoff run signoff/wfq_top_age.toml --only lock,design,bench -j $(AGE_JOBS) --out build/signoff/age_top_bench
	signoff run signoff/wfq_top_age.toml --only coverage,mutants -j $(AGE_JOBS) --out build/signoff/age_top_mutants
	$(AGE_MAKE) onebank-age
	$(AGE_MAKE) age-bank
	$(AGE_MAKE) age-bank-scrub
	$(AGE_MAKE) age-bank-fault
	$(AGE_MAKE) age-wrap
	$(AGE_MAKE) age-wrap-fault
	$(AGE_MAKE) directed-age
	$(AGE_MAKE) directed-age-fault
	$(AGE_MAKE) xcheck-age
	$(AGE_MAKE) xcheck-age-fault
	$(AGE_MAKE) mutant-proofs-age
	signoff run signoff/wfq_slice_age.toml --only mutants -j $(AGE_JOBS) --out build/signoff/age_slice_mutants

test-age-ci:
	$(AGE_MAKE) eco-scrub-rtl
	$(AGE_MAKE) eco-scrub-tb
	$(AGE_MAKE) eco-age-rtl
	$(AGE_MAKE) eco-age-tb
	signoff run signoff/wfq_slice_age.toml --only lock,design,bench -j $(AGE_JOBS) --out build/signoff/age_slice_bench
	signoff run signoff/wfq_top_age.toml --only lock,design,bench -j $(AGE_JOBS) --out build/signoff/age_top_bench
	$(AGE_MAKE) age-bank
	$(AGE_MAKE) age-bank-scrub
	$(AGE_MAKE) age-bank-fault
	$(AGE_MAKE) age-wrap
	$(AGE_MAKE) age-wrap-fault
	$(AGE_MAKE) directed-age
	$(AGE_MAKE) directed-age-fault
	$(AGE_MAKE) xcheck-age
	$(AGE_MAKE) xcheck-age-fault
