# ECO COPIES
# The frozen rtl/ and tb/ stay as they are, so each ECO's changes are patches applied to a copy. Stepping B is the copy of ECO A with the patches of ECO B on top. A testbench patch is applied when it exists. Each copy ends with the hashes of its files, which the next copy's stamp reads.
eco_dir ?= build/eco
eco_sources := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

define eco_copy
	@echo "eco copy $(2)"
	rm -rf $(@D)/rtl $(@D)/tb
	mkdir -p $(@D)
	cp -r $(1) $(@D)/
	patch -p1 --batch --fuzz=0 -s -d $(@D) < eco/$(2)_rtl.patch
	if test -f eco/$(2)_bench.patch; then patch -p1 --batch --fuzz=0 -s -d $(@D) < eco/$(2)_bench.patch; fi
	cd $(@D) && find rtl tb -type f | sort | xargs sha256sum > sources.sha256
endef

$(eco_dir)/a.stamp: $(eco_sources) eco/a_rtl.patch $(wildcard eco/a_bench.patch) FORCE
	$(stamp)
$(eco_dir)/a/sources.sha256: $(eco_dir)/a.stamp
	$(call eco_copy,rtl tb,a)

$(eco_dir)/b.stamp: $(eco_dir)/a/sources.sha256 eco/b_rtl.patch $(wildcard eco/b_bench.patch) FORCE
	$(stamp)
$(eco_dir)/b/sources.sha256: $(eco_dir)/b.stamp
	$(call eco_copy,$(eco_dir)/a/rtl $(eco_dir)/a/tb,b)

# ECO SETTINGS
# Each ECO starts from the routed database before it: ECO A from stepping A, ECO B from ECO A. Its RTL is the patched copy, read without the bank, which synthesis takes as a black box as at the top. The analysis netlists keep every wire of the instances that the ECO's patch changes.
eco_start ?= build/vlu
eco_bank ?= build/vlu_bank
eco_design_a := designs/vlu_eco_a.json
eco_design_b := designs/vlu_b.json
eco_from_a := $(eco_start)
eco_from_b := $(eco_dir)/a
eco_rtl_before_a := design.json
eco_rtl_before_b := $(eco_design_a)
eco_instances_a := u_arbiter
eco_instances_b := u_arbiter u_regs
eco_files = $(filter-out %/vlu_bank.sv,$(subst build/eco/,$(eco_dir)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')))
# The patch tool's solver is python-sat, installed in a virtual environment of its own.
eco_venv := build/venv-eco
eco_python ?= $(eco_venv)/bin/python
$(eco_venv)/bin/python:
	python3 -m venv $(eco_venv)
	$(eco_venv)/bin/pip install --quiet python-sat
eco_kit_libs = $(wildcard $(foreach group,AO OA INVBUF SIMPLE,$(top_kit)/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_SS_nldm_*.lib*)) \
  $(wildcard $(top_kit)/lib/NLDM/asap7sc7p5t_SEQ_[LR]VT_SS_nldm_220123.lib) $(bank_views)/vlu_bank_SS.lib

define eco_rules
# The patched copy through the top's own synthesis is the reference for equivalence.
$(eco_dir)/$(1)/synth.stamp: $(eco_dir)/$(1)/sources.sha256 $(eco_design_$(1)) flow/lib/synth.tcl flow/lib/synth_blocks.tcl flow/vlu/setup.tcl FORCE | $(bank_views)/vlu_bank_SS.lib
	$$(stamp)
$(eco_dir)/$(1)/1_synth.v: $(eco_dir)/$(1)/synth.stamp
	$$(call run,vlu,synth,RTL="$$(call eco_files,$(eco_design_$(1)))" yosys -c flow/lib/synth_blocks.tcl)

# Analysis netlists of the RTL before and after the ECO.
$(eco_dir)/$(1)/keep.stamp: $(eco_dir)/$(1)/sources.sha256 $(eco_design_$(1)) $(eco_rtl_before_$(1)) flow/lib/eco_keep.tcl flow/vlu/setup.tcl FORCE
	$$(stamp)
$(eco_dir)/$(1)/1_synth_keep.v: $(eco_dir)/$(1)/keep.stamp
	$$(call run,vlu,keep,RTL="$$(call eco_files,$(eco_design_$(1)))" ECO_INSTANCES="$(eco_instances_$(1))" NETLIST=$$@ yosys -c flow/lib/eco_keep.tcl)
$(eco_dir)/$(1)/1_synth_keep_start.v: $(eco_dir)/$(1)/keep.stamp $(if $(filter b,$(1)),$(eco_dir)/a/sources.sha256)
	$$(call run,vlu,keep_start,RTL="$$(call eco_files,$(eco_rtl_before_$(1)))" ECO_INSTANCES="$(eco_instances_$(1))" NETLIST=$$@ yosys -c flow/lib/eco_keep.tcl)

# The patch from the start database's netlist to the reference netlist. It is written only when the solver proves the patched netlist equal to the reference.
$(eco_dir)/$(1)/patch.stamp: $(eco_from_$(1))/6_final.odb $(eco_dir)/$(1)/1_synth.v $(eco_dir)/$(1)/1_synth_keep.v $(eco_dir)/$(1)/1_synth_keep_start.v flow/lib/eco_rectify.py flow/lib/eco_cones.py FORCE
	$$(stamp)
$(eco_dir)/$(1)/patch.tcl: $(eco_dir)/$(1)/patch.stamp | $(eco_python)
	$$(call run,vlu,patch,$(eco_python) flow/lib/eco_rectify.py --old $(eco_from_$(1))/6_final.v --new $(eco_dir)/$(1)/1_synth.v \
	  --old-keep $(eco_dir)/$(1)/1_synth_keep_start.v --new-keep $(eco_dir)/$(1)/1_synth_keep.v \
	  --instances $(eco_instances_$(1)) --prefix eco_$(1) --out $$@ --liberty $$(eco_kit_libs))

# Physical ECO on the start database. Its route runs in sessions of its own, which write 5_eco.odb, so fill, supplies and the views follow in a new session.
$(eco_dir)/$(1)/eco.stamp: $(eco_dir)/$(1)/patch.tcl $(eco_from_$(1))/6_final.odb $(vlu_common) flow/lib/eco_patch.tcl flow/lib/eco_route.tcl FORCE
	$$(stamp)
$(eco_dir)/$(1)/5_eco.odb: $(eco_dir)/$(1)/eco.stamp
	$$(call run,vlu,eco_patch,SOURCE=$(eco_from_$(1))/6_final.odb PATCH=$(eco_dir)/$(1)/patch.tcl STAGE=eco_patch $$(call openroad,blocks))

# Hold on the routed ECO's extracted wires: a delay cell at each failing endpoint's pin where its setup slack takes it, and the nets in front of the new cells routed again.
$(eco_dir)/$(1)/hold.stamp: $(eco_dir)/$(1)/5_eco.odb $(vlu_common) flow/lib/extract.tcl flow/lib/eco_round.tcl flow/lib/eco_state.tcl flow/vlu/delay_cells.tcl flow/lib/eco_route.tcl flow/lib/names.tcl FORCE
	$$(stamp)
$(eco_dir)/$(1)/5_eco_hold.odb: $(eco_dir)/$(1)/hold.stamp
	$$(call run,vlu,eco_extract,EXTRACT=5_eco STAGE=extract $$(call openroad,blocks))
	$$(call run,vlu,eco_hold,ROUND_FROM=5_eco ROUND_TO=5_eco_hold STAGE=eco_round $$(call openroad,blocks))

$(eco_dir)/$(1)/finish.stamp: $(eco_dir)/$(1)/5_eco_hold.odb $(vlu_common) flow/lib/eco_finish.tcl flow/lib/finish.tcl flow/lib/names.tcl FORCE
	$$(stamp)
$(eco_dir)/$(1)/6_final.odb: $(eco_dir)/$(1)/finish.stamp
	$$(call run,vlu,eco_finish,STAGE=eco_finish $$(call openroad,blocks))

# GDS as at the top, with the bank streamed from its own layout.
$(eco_dir)/$(1)/6_final.gds: $(eco_dir)/$(1)/6_final.odb $(wildcard $(eco_bank)/6_final.gds)
	@mkdir -p $$(@D)/logs
	@echo "gds eco $(1)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_kit)/KLayout/asap7.lyt --output $$(@D)/klayout.lyt \
	  --lef-files $(top_lefs) --reference-dir $$(@D) > $$(@D)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*|vlu_bank$$$$' klayout -zz -rd design_name=vlu -rd in_def=$$(@D)/6_final.def \
	  -rd in_files="$(foreach vt,L R,$(top_kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(eco_bank)/6_final.gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $$(@D)/logs/gds.log 2>&1 || { tail -20 $$(@D)/logs/gds.log; exit 1; }

eco-$(1): $(eco_dir)/$(1)/sources.sha256
eco-$(1)-synth: $(eco_dir)/$(1)/1_synth.v
eco-$(1)-patch: $(eco_dir)/$(1)/patch.tcl
eco-$(1)-route: $(eco_dir)/$(1)/5_eco.odb
eco-$(1)-hold: $(eco_dir)/$(1)/5_eco_hold.odb
eco-$(1)-finish: $(eco_dir)/$(1)/6_final.odb
eco-$(1)-gds: $(eco_dir)/$(1)/6_final.gds
endef

$(foreach eco,a b,$(eval $(call eco_rules,$(eco))))

eco-clean:
	rm -rf $(eco_dir)

.PHONY: eco-clean $(foreach eco,a b,eco-$(eco) $(addprefix eco-$(eco),-synth -patch -route -hold -finish -gds))
