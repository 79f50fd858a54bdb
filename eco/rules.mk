# ECO COPIES
# The frozen rtl/ and tb/ stay as they are, so each ECO's changes are patches applied to a copy. Stepping B is the copy of ECO A with the patches of ECO B on top. A testbench patch is applied when it exists. Each copy ends with the hashes of its files, which the next copy's stamp reads.
eco_sources := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

define eco_copy
	@echo "eco copy $(2)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(1) $(@D)/
	patch -p1 --batch --fuzz=0 -s -d $(@D) < eco/$(2)_rtl.patch
	if test -f eco/$(2)_bench.patch; then patch -p1 --batch --fuzz=0 -s -d $(@D) < eco/$(2)_bench.patch; fi
	cd $(@D) && find rtl tb -type f | sort | xargs sha256sum > sources.sha256
endef

build/eco/a.stamp: $(eco_sources) eco/a_rtl.patch $(wildcard eco/a_bench.patch) FORCE
	$(stamp)
build/eco/a/sources.sha256: build/eco/a.stamp
	$(call eco_copy,rtl tb,a)

build/eco/b.stamp: build/eco/a/sources.sha256 eco/b_rtl.patch $(wildcard eco/b_bench.patch) FORCE
	$(stamp)
build/eco/b/sources.sha256: build/eco/b.stamp
	$(call eco_copy,build/eco/a/rtl build/eco/a/tb,b)

eco-a: build/eco/a/sources.sha256
eco-b: build/eco/b/sources.sha256

eco-clean:
	rm -rf build/eco

.PHONY: eco-a eco-b eco-clean
