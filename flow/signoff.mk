# SIGN-OFF
# Every level from RTL to GDS, the bank first, then the sign-off command on each level (its figures recorded in runs/signoff.csv) and the own checks that it does not make. It takes hours and runs outside CI.
signoff_levels := vlu_bank vlu

signoff: vlu_bank-gds
	$(MAKE) vlu_bank-views
	$(MAKE) vlu-gds
	status=0; \
	for level in $(signoff_levels); do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# One level's sign-off on the databases in build/, without rebuilding them, so that the bank's can run while the top is still being built.
signoff-%:
	status=0; \
	signoff run -j $(THREADS) signoff/$*.toml --record --out build/signoff/$* || status=1; \
	$(MAKE) check-floorplan LEVEL=$* DATABASE=build/$*/6_final.odb || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	for check in scan-shift-bank scan-shift-top scan-shift-bad four-state four-state-bad flat-timing flat-timing-bad \
	    vt-share vt-share-bad clock-report clock-report-bad ready-reserve ready-reserve-bad netlist-bench netlist-bench-bad sram-markers sram-markers-bad; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

.PHONY: signoff signoff-checks

# HAND-OFF VIEWS
# The views of stepping A, from the databases that make signoff leaves. The bank's views are those of the routed bank, which the top's sign-off reads.
handoff := build/views/stepping_a
handoff_corners := SS TT FF

$(handoff)/vlu.lef: build/vlu/6_final.odb
	@mkdir -p $(@D)
	$(call run,vlu,handoff_lef,VIEW=lef SOURCE=build/vlu/6_final.odb OUT=$(@D) STAGE=abstract $(call openroad,blocks))

$(handoff)/vlu_%.lib: build/vlu/6_final.odb
	@mkdir -p $(@D)
	$(call run,vlu,handoff_$*,VIEW=$* SOURCE=build/vlu/6_final.odb OUT=$(@D) STAGE=abstract $(call openroad,blocks))

views: build/vlu/6_final.gds build/vlu_bank/6_final.gds vlu_bank-views $(handoff)/vlu.lef $(foreach corner,$(handoff_corners),$(handoff)/vlu_$(corner).lib)
	@mkdir -p $(handoff)/vlu_bank
	cp build/vlu/6_final.gds $(handoff)/vlu.gds
	cp build/vlu/6_final.v $(handoff)/vlu.v
	cp build/vlu/6_final.spef $(handoff)/vlu.spef
	cp flow/vlu/func.sdc $(handoff)/vlu_func.sdc
	cp flow/vlu/shift.sdc $(handoff)/vlu_shift.sdc
	cp build/vlu_bank/6_final.gds build/vlu_bank/6_final.v build/vlu_bank/6_final.spef $(handoff)/vlu_bank/
	cp $(final_views)/vlu_bank.lef $(foreach corner,$(bank_corners),$(final_views)/vlu_bank_$(corner).lib) $(handoff)/vlu_bank/
	cp flow/vlu_bank/func.sdc $(handoff)/vlu_bank/vlu_bank_func.sdc
	cp flow/vlu_bank/shift.sdc $(handoff)/vlu_bank/vlu_bank_shift.sdc
	ls -l $(handoff) $(handoff)/vlu_bank

.PHONY: views
