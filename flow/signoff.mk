# SIGN-OFF
# Every level from RTL to GDS, the bank first, then the sign-off command on each level (its figures recorded in runs/signoff.csv) and the own checks that it does not make. Stepping B follows: ECO A and ECO B on the routed top, their sign-off and the own checks that judge a layout. It takes hours and runs outside CI.
signoff_levels := vlu_bank vlu
eco_levels := vlu_eco_a vlu_b

signoff: vlu_bank-gds
	$(MAKE) vlu_bank-views
	$(MAKE) vlu-gds
	status=0; \
	for level in $(signoff_levels); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) eco-b-gds || status=1; \
	for level in $(eco_levels); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	$(MAKE) signoff-checks-b || status=1; \
	exit $$status

# One level's sign-off on the databases in build/, without rebuilding them, so that the bank's can run while the top is still being built.
signoff-%:
	status=0; \
	signoff run -j $(THREADS) signoff/$*.toml --record --out build/signoff/$* || status=1; \
	$(MAKE) check-floorplan LEVEL=$* DATABASE=build/$*/6_final.odb || status=1; \
	exit $$status

# The ECO databases are the top's, under the ECO's own folder.
eco_database_vlu_eco_a := build/eco/a/6_final.odb
eco_database_vlu_b := build/eco/b/6_final.odb
$(addprefix signoff-,$(eco_levels)): signoff-%:
	status=0; \
	signoff run -j $(THREADS) signoff/$*.toml --record --out build/signoff/$* || status=1; \
	$(MAKE) check-floorplan LEVEL=vlu DATABASE=$(eco_database_$*) CHECK_OUT=build/checks/$* || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	for check in scan-shift-bank scan-shift-top scan-shift-bad four-state four-state-bad flat-timing flat-timing-bad \
	    vt-share vt-share-bad clock-report clock-report-bad ready-reserve ready-reserve-bad netlist-bench netlist-bench-bad; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Stepping B's layout under the own checks; its bench on the final netlist is sign-off's gatesim.
signoff-checks-b:
	status=0; \
	for check in flat-timing vt-share clock-report ready-reserve; do \
	  $(MAKE) $$check CHECKS_DIR=build/checks/stepping_b TOP_SIGNOFF=build/signoff/vlu_b || status=1; \
	done; \
	exit $$status

.PHONY: signoff signoff-checks signoff-checks-b

# HAND-OFF VIEWS
# The views of each stepping, from the databases that make signoff leaves: stepping A from the top's own build, stepping B from the database after ECO B. The banks are the same in both, and their views are those of the routed bank, which the top's sign-off reads. The kit has one extraction corner, so each corner's SPEF is the same extraction under the corner's name.
handoff_corners := SS TT FF
handoff_source_a := build/vlu
handoff_source_b := $(or $(eco_dir),build/eco)/b

define handoff_rules
build/views/stepping_$(1)/abstract.stamp: $(handoff_source_$(1))/6_final.odb flow/lib/abstract.tcl $(vlu_common) FORCE
	$$(stamp)
build/views/stepping_$(1)/vlu.lef: build/views/stepping_$(1)/abstract.stamp
	$$(call run,vlu,handoff_$(1)_lef,VIEW=lef SOURCE=$(handoff_source_$(1))/6_final.odb OUT=$$(@D) STAGE=abstract $$(call openroad,blocks))

build/views/stepping_$(1)/vlu_%.lib: build/views/stepping_$(1)/abstract.stamp
	$$(call run,vlu,handoff_$(1)_$$*,VIEW=$$* SOURCE=$(handoff_source_$(1))/6_final.odb OUT=$$(@D) STAGE=abstract $$(call openroad,blocks))

views-$(1): $(handoff_source_$(1))/6_final.gds build/vlu_bank/6_final.gds vlu_bank-views build/views/stepping_$(1)/vlu.lef $(foreach corner,$(handoff_corners),build/views/stepping_$(1)/vlu_$(corner).lib)
	@mkdir -p build/views/stepping_$(1)/vlu_bank
	cp $(handoff_source_$(1))/6_final.gds build/views/stepping_$(1)/vlu.gds
	cp $(handoff_source_$(1))/6_final.v build/views/stepping_$(1)/vlu.v
	for corner in $(handoff_corners); do cp $(handoff_source_$(1))/6_final.spef build/views/stepping_$(1)/vlu_$$$$corner.spef; done
	cp flow/vlu/func.sdc build/views/stepping_$(1)/vlu_func.sdc
	cp flow/vlu/shift.sdc build/views/stepping_$(1)/vlu_shift.sdc
	cp build/vlu_bank/6_final.gds build/vlu_bank/6_final.v build/views/stepping_$(1)/vlu_bank/
	for corner in $(handoff_corners); do cp build/vlu_bank/6_final.spef build/views/stepping_$(1)/vlu_bank/vlu_bank_$$$$corner.spef; done
	cp $(final_views)/vlu_bank.lef $(foreach corner,$(bank_corners),$(final_views)/vlu_bank_$(corner).lib) build/views/stepping_$(1)/vlu_bank/
	cp flow/vlu_bank/func.sdc build/views/stepping_$(1)/vlu_bank/vlu_bank_func.sdc
	cp flow/vlu_bank/shift.sdc build/views/stepping_$(1)/vlu_bank/vlu_bank_shift.sdc
	ls -l build/views/stepping_$(1) build/views/stepping_$(1)/vlu_bank
endef
$(foreach stepping,a b,$(eval $(call handoff_rules,$(stepping))))

views: views-a views-b

.PHONY: views views-a views-b
