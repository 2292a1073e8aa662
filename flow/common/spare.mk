# spare ECO of a finished layout, shared by both levels
SPARE_SCRIPTS := flow/common/spare_plan.py flow/common/spare_place.tcl flow/common/spare_route.py \
  flow/common/eco_steps.tcl
SPARE_ROUNDS ?= 4
spare_prefix = $(shell awk '$$1 == "prefix" { print $$2 }' $(1))

# $(1) ORFS call, $(2) source results, $(3) spare results, $(4) plan, $(5) signal layers.
# The tie nets are routed in a scratch copy of the layout in which every other net is a special net made of its own
# shapes, so that the router holds them. Markers that remain name the held nets in the way; they are routed again in
# the next round. The last round, or the one after markers that name no held net, runs the router to its end. Only
# the tie nets and those held nets are copied into the layout.
define spare_stage
	rm -rf $(3)
	mkdir -p $(3)
	openroad -python -exit flow/common/spare_plan.py --layout $(2)/6_final.odb --plan $(4) \
	  --fill "$$($(1) print-FILL_CELLS | sed 's/^FILL_CELLS: //')" --groups-out $(3)/spare_groups.txt \
	  --release-out $(3)/6_0_spare_release.txt --out $(3)/6_0_spare_new.odb
	$(1) FLOW_VARIANT=spare SPARE_SOURCE=$(2) SPARE_PREFIX=$(call spare_prefix,$(4)) \
	  RUN_SCRIPT=$(ROOT)/flow/common/spare_place.tcl RUN_LOG_NAME_STEM=6_0_spare_place run
$(call spare_route_rounds,$(3),$(4),$(5),)
endef

# $(1) ORFS call, $(2) spare results, $(3) extra ORFS arguments of the GDS merge
define spare_finish
	openroad -python -exit flow/common/spare_merge.py --placed $(2)/6_0_spare_placed.odb \
	  --routed $(2)/6_0_spare_route.odb --nets $(2)/6_0_spare_nets.txt --release $(2)/6_0_spare_release.txt \
	  --out $(2)/6_1_fill.odb
	$(1) FLOW_VARIANT=spare do-6_report
	$(1) FLOW_VARIANT=spare $(3) do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
endef

# $(1) spare results, $(2) plan, $(3) signal layers, $(4) tag of the round's logs
define spare_route_rounds
	round=1; \
	while :; do \
	  iterations=3; [ $$round -ge $(SPARE_ROUNDS) ] && iterations=64; \
	  status=0; \
	  openroad -python -exit flow/common/spare_route.py --def $(1)/6_0_spare_placed.def --lefs $(1)/6_0_spare_lefs.txt \
	    --nets $(1)/6_0_spare_nets.txt --release $(1)/6_0_spare_release.txt --layers $(3) \
	    --prefix $(call spare_prefix,$(2)) --threads $(ROUTE_CORES) --iterations $$iterations \
	    --drc $(1)/6_0_spare_route_$(4)$$round.rpt --out $(1)/6_0_spare_route.odb \
	    > $(1)/6_0_spare_route_$(4)$$round.log 2>&1 || status=$$?; \
	  grep -E "^spare route|failure" $(1)/6_0_spare_route_$(4)$$round.log; \
	  [ $$status = 0 ] && break; \
	  [ $$round -ge $(SPARE_ROUNDS) ] && { echo "spare route: markers left after the last round"; exit 1; }; \
	  case $$status in 3) round=$$((round + 1));; 4) round=$(SPARE_ROUNDS);; *) exit 1;; esac; \
	done
endef
