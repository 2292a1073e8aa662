# Release 1.4's RTL: release 1.3's copy (build/eco_scrub/rtl) with eco/age/age.patch, which gives every flow a two-bit
# age in flops and takes the scrub's forced accesses away.
AGE_RTL := build/eco_age/rtl
AGE_PATCH := eco/age/age.patch

build/eco_age/rtl.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard $(SCRUB_RTL)/*)) $(AGE_PATCH),eco age rtl)

# The copy is taken from build/eco_scrub/rtl as eco-scrub-rtl left it; a patch that does not apply exactly stops the
# build and leaves no copy.
build/eco_age/rtl.done: build/eco_age/rtl.hash
	@test -f build/eco_scrub/rtl.done || { echo "eco-age-rtl: FAIL, no $(SCRUB_RTL) (make eco-scrub-rtl)" >&2; exit 1; }
	rm -rf $@ $(AGE_RTL) build/eco_age/staging
	mkdir -p build/eco_age/staging
	cp -r $(SCRUB_RTL) build/eco_age/staging/rtl
	@echo "patch -p1 < $(AGE_PATCH)"
	@if ! patch -d build/eco_age/staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$(AGE_PATCH); then \
	  echo "eco-age-rtl: FAIL, $(AGE_PATCH) does not apply to $(SCRUB_RTL)" >&2; exit 1; \
	fi
	mv build/eco_age/staging/rtl $(AGE_RTL)
	rmdir build/eco_age/staging
	touch $@

.PHONY: eco-age-rtl
eco-age-rtl: build/eco_age/rtl.done
