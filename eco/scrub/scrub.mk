# release 1.1's patched copy with the scrub's force rule mended
SCRUB_RTL := build/eco_scrub/rtl
SCRUB_PATCH := eco/scrub/scrub_force.patch

build/eco_scrub/rtl.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard $(ECO_RTL)/*)) $(SCRUB_PATCH),eco scrub rtl)

# The copy is taken from build/eco/rtl as eco-rtl left it, and eco-rtl is not made from here, because a new copy
# there restarts the patched layouts' synthesis. A patch that does not apply exactly stops the build and leaves no
# copy, as for eco-rtl.
build/eco_scrub/rtl.done: build/eco_scrub/rtl.hash
	@test -f build/eco/rtl.done || { echo "eco-scrub-rtl: FAIL, no $(ECO_RTL) (make eco-rtl)" >&2; exit 1; }
	rm -rf $@ $(SCRUB_RTL) build/eco_scrub/staging
	mkdir -p build/eco_scrub/staging
	cp -r $(ECO_RTL) build/eco_scrub/staging/rtl
	@echo "patch -p1 < $(SCRUB_PATCH)"
	@if ! patch -d build/eco_scrub/staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$(SCRUB_PATCH); then \
	  echo "eco-scrub-rtl: FAIL, $(SCRUB_PATCH) does not apply to $(ECO_RTL)" >&2; exit 1; \
	fi
	mv build/eco_scrub/staging/rtl $(SCRUB_RTL)
	rmdir build/eco_scrub/staging
	touch $@

# The top testbench of the mended rule is a patched copy too, because release 1.0's and 1.1's sign-off runs read
# tb/wfq_tb.sv and must not change.
SCRUB_TB := build/eco_scrub/tb/wfq_tb.sv
SCRUB_TB_PATCH := eco/scrub/wfq_tb.patch

build/eco_scrub/tb.hash: FORCE
	$(call hash_inputs,tb/wfq_tb.sv $(SCRUB_TB_PATCH),eco scrub tb)

build/eco_scrub/tb.done: build/eco_scrub/tb.hash
	rm -rf $@ build/eco_scrub/tb build/eco_scrub/tb_staging
	mkdir -p build/eco_scrub/tb_staging/tb
	cp tb/wfq_tb.sv build/eco_scrub/tb_staging/tb/
	@echo "patch -p1 < $(SCRUB_TB_PATCH)"
	@if ! patch -d build/eco_scrub/tb_staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$(SCRUB_TB_PATCH); then \
	  echo "eco-scrub-tb: FAIL, $(SCRUB_TB_PATCH) does not apply to tb/wfq_tb.sv" >&2; exit 1; \
	fi
	mv build/eco_scrub/tb_staging/tb build/eco_scrub/tb
	rmdir build/eco_scrub/tb_staging
	touch $@

.PHONY: eco-scrub-rtl eco-scrub-tb
eco-scrub-rtl: build/eco_scrub/rtl.done

eco-scrub-tb: build/eco_scrub/tb.done

# A test listed in eco/scrub/misses (name, then the reason) is known to fail on release 1.1's copy, and a pass there
# fails the target until its row is removed.
SCRUB_MISSES := eco/scrub/misses
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# outcome: test, copy, log, 1 if it passed, misses list or nothing
define scrub_outcome
	reason=$$( [ -n "$(5)" ] && awk -v name=$(1) '$$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print }' $(5) ); \
	if [ -n "$$reason" ]; then \
	  if [ $(4) = 1 ]; then echo "$(1): passes on $(2) but is listed in $(5), remove its row"; status=1; \
	  else echo "$(1): listed miss on $(2) ($$reason)"; fi; \
	elif [ $(4) = 1 ]; then echo "$(1): PASS on $(2)"; \
	else echo "$(1): FAIL on $(2), see $(3)"; status=1; fi
endef

# The patched top testbench on release 1.1's copy, built with the bench check's settings but without optimisation
# of the model's fast code, because the bench's long initial process then takes many minutes to compile.
build/eco_scrub/onebank/obj/bench: $(wildcard $(ECO_RTL)/*.sv) build/eco_scrub/tb.done designs/wfq_top_eco.json
	@test -f build/eco/rtl.done || { echo "onebank-eco: FAIL, no $(ECO_RTL) (make eco-rtl)" >&2; exit 1; }
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module wfq_tb \
	  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
	  --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Mdir $(dir $@) -o bench \
	  $(call design_files,designs/wfq_top_eco.json) tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v $(SCRUB_TB) \
	  > $(dir $@)../build.log 2>&1 || { tail -n 20 $(dir $@)../build.log; exit 1; }

.PHONY: onebank-eco
onebank-eco: build/eco_scrub/onebank/obj/bench
	@status=0; \
	log=build/eco_scrub/onebank/onebank.log; \
	build/eco_scrub/onebank/obj/bench +test=onebank +period_ns=1.176 > $$log 2>&1 || true; \
	grep '^FIGURE\|moved' $$log || true; \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then passed=1; else passed=0; fi; \
	$(call scrub_outcome,onebank,$(ECO_RTL),$$log,$$passed,$(SCRUB_MISSES)); \
	exit $$status

# bound test: copy, RTL folder, misses list or nothing
define scrub_bound
	@mkdir -p build/eco_scrub/bound/$(1)
	@status=0; \
	log=build/eco_scrub/bound/$(1)/scrub_bound.log; \
	iverilog -g2012 -s scrub_bound_tb -o build/eco_scrub/bound/$(1)/scrub_bound.vvp tests/directed/scrub_bound_tb.sv \
	  $(2)/wfq_scrub.sv && vvp -n build/eco_scrub/bound/$(1)/scrub_bound.vvp > $$log 2>&1 || true; \
	grep '^FIGURE\|^SCRUB BOUND' $$log || true; \
	if grep -q 'SCRUB BOUND PASS' $$log; then passed=1; else passed=0; fi; \
	$(call scrub_outcome,scrub_bound,$(1),$$log,$$passed,$(3)); \
	exit $$status
endef

.PHONY: scrub-bound scrub-bound-eco scrub-bound-fault
scrub-bound: build/eco_scrub/rtl.done
	$(call scrub_bound,scrub,$(SCRUB_RTL),)

scrub-bound-eco:
	@test -f build/eco/rtl.done || { echo "scrub-bound-eco: FAIL, no $(ECO_RTL) (make eco-rtl)" >&2; exit 1; }
	$(call scrub_bound,eco,$(ECO_RTL),$(SCRUB_MISSES))

# Each fault is one edit of the mended scrub: a port taken by force once a visit has been kept out 16 cycles, as in
# release 1.1; a port never taken by force, so that stale tags fall past the bound; the scrub's mutants that survive
# the bench (top 14, slice 94, 99 and 109): the write port taken only while the enqueue writes the bank, or only while
# it writes the bank and no force is due, the write request of the neighbouring bank read, and a pass that skips rows
# after each write; and a forced read that ignores read_blocked, which only the phase with weight accesses sees.
SCRUB_FAULTS := \
  's/assign forced = kept_out\[4\] \&\& time_moved;/assign forced = kept_out[4] \&\& 1'"'"'b1;/' \
  's/assign forced = kept_out\[4\] \&\& time_moved;/assign forced = kept_out[4] \&\& 1'"'"'b0;/' \
  's/(forced || !enqueue_write_request\[bank\])/(forced || enqueue_write_request[bank])/' \
  's/(forced || !enqueue_write_request\[bank\])/!(forced || !enqueue_write_request[bank])/' \
  's/!enqueue_write_request\[bank\])/!enqueue_write_request[bank ^ 2'"'"'d1])/' \
  '0,/flow <= flow + 9'"'"'d1;/! s/flow <= flow + 9'"'"'d1;/flow <= (flow | 9'"'"'d64) + 9'"'"'d1;/' \
  's/assign read_grant = !read_blocked\[bank\] \&\& /assign read_grant = (forced || !read_blocked[bank]) \&\& /'

scrub-bound-fault: build/eco_scrub/rtl.done
	@status=0; number=0; \
	for fault in $(SCRUB_FAULTS); do \
	  number=$$((number + 1)); \
	  rtl=build/eco_scrub/bound/fault/rtl; \
	  rm -rf $$rtl; mkdir -p $$rtl; \
	  sed "$$fault" $(SCRUB_RTL)/wfq_scrub.sv > $$rtl/wfq_scrub.sv; \
	  if cmp -s $(SCRUB_RTL)/wfq_scrub.sv $$rtl/wfq_scrub.sv; then echo "scrub_bound: FAIL, fault $$number not planted"; exit 1; fi; \
	  iverilog -g2012 -s scrub_bound_tb -o $$rtl/../scrub_bound.vvp tests/directed/scrub_bound_tb.sv $$rtl/wfq_scrub.sv || exit 1; \
	  if vvp -n $$rtl/../scrub_bound.vvp | grep -q 'SCRUB BOUND PASS'; then echo "scrub_bound, fault $$number: missed"; status=1; \
	  else echo "scrub_bound, fault $$number: caught"; fi; \
	done; \
	exit $$status

# The directed tests on the mended copy, and scrub_pair, which sees the two-place reuse through the scrub's progress
# on a bank that two flows share. bank_pair saw that reuse only through the scrub's forced holds, so its two planted
# faults are listed misses in eco/scrub/directed_misses, and scrub_pair is given both of them and top mutant 104.
SCRUB_DIRECTED := --rtl $(SCRUB_RTL) --misses eco/scrub/directed_misses --out build/eco_scrub/directed

# scrub pair: RTL folder, name
define scrub_pair
	iverilog -g2012 -s scrub_pair_tb -o build/eco_scrub/directed/$(2).vvp tests/directed/scrub_pair_tb.sv $(1)/*.sv \
	  tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> build/eco_scrub/directed/$(2)_compile.log \
	  || { cat build/eco_scrub/directed/$(2)_compile.log; exit 1; }; \
	vvp -n build/eco_scrub/directed/$(2).vvp > build/eco_scrub/directed/$(2).log
endef

# scrub pair fault: name, sed arguments for wfq_enqueue.sv
define scrub_pair_fault
	rtl=build/eco_scrub/directed/fault_scrub_pair; \
	rm -rf $$rtl; cp -r $(SCRUB_RTL) $$rtl; \
	sed -i $(2) $$rtl/wfq_enqueue.sv; \
	if cmp -s $(SCRUB_RTL)/wfq_enqueue.sv $$rtl/wfq_enqueue.sv; then echo "scrub_pair: FAIL, $(1) not planted"; exit 1; fi; \
	$(call scrub_pair,$$rtl,scrub_pair_fault); \
	if grep -q 'SCRUB PAIR PASS' build/eco_scrub/directed/scrub_pair_fault.log; then echo "scrub_pair $(1): fault missed"; status=1; \
	else echo "scrub_pair $(1): fault caught"; fi
endef

.PHONY: directed-scrub directed-scrub-fault
directed-scrub: build/eco_scrub/rtl.done
	@status=0; \
	tests/directed/run.sh $(SCRUB_DIRECTED) || status=1; \
	$(call scrub_pair,$(SCRUB_RTL),scrub_pair); \
	grep '^FIGURE\|SCRUB PAIR' build/eco_scrub/directed/scrub_pair.log; \
	grep -q 'SCRUB PAIR PASS' build/eco_scrub/directed/scrub_pair.log || status=1; \
	exit $$status

# the two faults of bank_pair (slice mutant 98 and the second block inverted on each advance), then top mutant 104
directed-scrub-fault: build/eco_scrub/rtl.done
	@status=0; \
	tests/directed/run.sh --fault $(SCRUB_DIRECTED) || status=1; \
	$(call scrub_pair_fault,two behind,-e 's/port_follows2 <= port_load_flow == stage1_desc\[44:36\];/port_follows2 <= 1'"'"'b0;/'); \
	$(call scrub_pair_fault,second block,-e 's/chain2_blocked <= chain_blocked;/chain2_blocked <= !chain_blocked;/'); \
	$(call scrub_pair_fault,grant inverted,-f tests/cases/enqueue_chain2_grant_inverted.sed); \
	exit $$status

# the four-state check of release 1.1's copy on the mended copy
.PHONY: xcheck-scrub xcheck-scrub-fault
xcheck-scrub: build/eco_scrub/rtl.done
	scripts/xcheck/run.sh --rtl $(SCRUB_RTL) --out build/eco_scrub/xcheck

xcheck-scrub-fault: build/eco_scrub/rtl.done
	scripts/xcheck/run.sh --fault --rtl $(SCRUB_RTL) --out build/eco_scrub/xcheck

# The scrub's own registers are not in release 1.1's miter of mutant 10, so their power-up state would differ
# between the two copies in frame 0. Their miter names them.
.PHONY: mutant-proofs-scrub
mutant-proofs-scrub: build/eco_scrub/rtl.done
	tests/proofs/run.sh --rtl $(SCRUB_RTL) --miter10 tests/proofs/miter10_scrub.sv $(ROOT)/build/eco_scrub/proofs
	tests/proofs/top/run.sh --rtl $(SCRUB_RTL) $(ROOT)/build/eco_scrub/proofs_top

# Every check of the mended copy, in order. CI runs them but the top's coverage and mutants and the proofs, which
# take about 20 and 30 minutes.
SCRUB_JOBS ?= 3
SCRUB_MAKE := $(MAKE) --no-print-directory
.PHONY: test-scrub
test-scrub:
	$(SCRUB_MAKE) eco-scrub-rtl
	$(SCRUB_MAKE) eco-scrub-tb
	signoff run signoff/wfq_slice_scrub.toml --only lock,design,bench -j $(SCRUB_JOBS) --out build/signoff/scrub_slice_bench
	signoff run signoff/wfq_top_scrub.toml --only lock,design,bench -j $(SCRUB_JOBS) --out build/signoff/scrub_top_bench
	signoff run signoff/wfq_top_scrub.toml --only coverage,mutants -j $(SCRUB_JOBS) --out build/signoff/scrub_top_mutants
	$(SCRUB_MAKE) onebank-eco
	$(SCRUB_MAKE) scrub-bound
	$(SCRUB_MAKE) scrub-bound-eco
	$(SCRUB_MAKE) scrub-bound-fault
	$(SCRUB_MAKE) directed-scrub
	$(SCRUB_MAKE) directed-scrub-fault
	$(SCRUB_MAKE) xcheck-scrub
	$(SCRUB_MAKE) xcheck-scrub-fault
	$(SCRUB_MAKE) mutant-proofs-scrub

.PHONY: test-scrub-ci
test-scrub-ci:
	$(SCRUB_MAKE) eco-scrub-rtl
	$(SCRUB_MAKE) eco-scrub-tb
	signoff run signoff/wfq_slice_scrub.toml --only lock,design,bench -j $(SCRUB_JOBS) --out build/signoff/scrub_slice_bench
	signoff run signoff/wfq_top_scrub.toml --only lock,design,bench -j $(SCRUB_JOBS) --out build/signoff/scrub_top_bench
	$(SCRUB_MAKE) onebank-eco
	$(SCRUB_MAKE) scrub-bound
	$(SCRUB_MAKE) scrub-bound-eco
	$(SCRUB_MAKE) scrub-bound-fault
	$(SCRUB_MAKE) directed-scrub
	$(SCRUB_MAKE) directed-scrub-fault
	$(SCRUB_MAKE) xcheck-scrub
	$(SCRUB_MAKE) xcheck-scrub-fault
