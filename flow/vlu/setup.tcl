# DESIGN
set design vlu
set macros {}
set blocks {vlu_bank}
set block_views flow/vlu/bank_views

# CELLS
# LVT is the main flavour. RVT is read only for the clock gate cell that the RTL names, so repair never picks it.
set vt_flavours {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFL* DHL* DLL* ASYNC* DFFASRHQN*}

# SYNTHESIS
set clock_period 1176

# FLOORPLAN
set core_margin 1.08
set west_strip 35.0
set east_strip 35.0
set north_band 35.0
set bank_channel 10.0
set bank_halo 0.5
set site_cell BUFx2_ASAP7_75t_L
set edge_pin_layer M4
set north_pin_layer M5
set result_pin_span 320.0

# POWER GRID
# M5 straps join the rows of the strips as in the bank. M8 and M9 form the mesh over the whole block, and M8 crosses the banks' M5 supply pins.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.264 pitch 5.4 offset 4.05}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 1.0}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set pdn_halo 0.1

# PLACEMENT
# At a target density of 0.62 the join and the result queue packed the east strip between y = 250 and 450 um to 64% of its area and 22 pins per square um, where most router markers then stood, and the first detailed-route pass took 82 minutes. The strips are less than a fifth full, so the target is 0.40.
# Routability-driven placement is off. Its estimate never reached its target here (1.19 against 1.01 after 25 passes), it inflated the cells threefold, and the placer then diverged (GPL-0305) with the overflow stuck between 0.12 and 0.19.
set place_density 0.40
set place_routability 0
set spare_cells flow/vlu/spares.tcl

# CLOCK TREE
# Hold repair may also use the kit's delay cells, which the general list bars with the other small cells.
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The functional constraints hold the scan enable low, which leaves the scan inputs' hold paths untimed and hides the enable's own nets from electrical repair. Repairs free it, so that shift is repaired in the same pass.
set repair_free_inputs scan_en

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.2
# The ready outputs' slack reserve of the design review's DR-10, which the functional SDC adds to the ready budget when this is set. On the four-pass route the ready paths kept +108.8 ps, since no repair looks at a path with positive slack: the arbiter's issue0_wide flop drove 8 loads at 144 ps of slew.
set ::ready_reserve 120
# Setup margin of the clock gates' enables in the repairs, which the functional SDC adds to the gates' clock uncertainty when this is set.
set ::gate_setup_margin 20
# Margins of the repairs at global route, in ps and percent of the slew limit.
# The scan inputs' own hold margin covers what detailed routing took from the scan paths of the route of commit abadb78 (+7.3 ps at global route, -15.6 ps at sign-off). Delay there costs functional paths nothing.
set route_margins {setup 15 hold 10 slew 20 scan_hold 30}
# Global route estimates the clock wires from the layer table, which is fitted to dense signal wires, while the clock stage's model is fitted to the routed trunk. On the run of commit 5ee2403 the clock stage left no hold miss, and global route then read -36.3 ps on 1,917 endpoints, mostly the request inputs, whose capture registers it put later against the reference register than the clock stage's model did. Functional hold is therefore repaired at the clock stage and on the extracted wires of the eco stage, not here.
set route_hold_repair 0
# Wire resistance in kohm/um and capacitance in fF/um by layer, written by scripts/fit_layer_rc.py from the sign-off extraction of the routed top of commit abadb78 (the larger of the fit and the platform's figure). M5 and M7 came out 21% and 50% more capacitive than the platform's figures, since the long nets over the banks run densely there.
set layer_rc {
  M2 {4.6231e-02 1.8454e-01}
  M3 {3.6325e-02 1.7907e-01}
  M4 {2.1860e-02 1.8943e-01}
  M5 {2.0384e-02 2.0848e-01}
  M6 {1.5252e-02 1.7615e-01}
  M7 {1.4090e-02 2.2026e-01}
}

# FINISH
# The placer matches a filler's implant to its neighbours, so the clock gates' RVT needs RVT decaps and fillers too.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells DECAPx10_ASAP7_75t_$flavour DECAPx6_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx2_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
# The eco stage's settings stand in a file of their own, so that a change to them reruns that stage alone.
source flow/vlu/eco.tcl
