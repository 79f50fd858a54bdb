# DESIGN
set design vlu_bank
set macros {fakeram_256x64}

# CELLS
# LVT is the main flavour. RVT is read only for the clock gate cell that the RTL names, so repair never picks it.
set vt_flavours {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFL* DHL* DLL* ASYNC* DFFASRHQN*}

# SYNTHESIS
set clock_period 1176

# FLOORPLAN
set core_utilization 0.47
set core_aspect 1.8
set core_margin 1.08
set sram_hold_buffers 5
set hold_buffer BUFx2_ASAP7_75t_L
set sram_channel_density 0.5
set sram_halo 1.0
set west_strip 10.8
set pin_layer M4

# POWER GRID
set rail_width 0.018
set m3_strap {width 0.090 spacing 0.270 pitch 5.4 offset 1.35}
set m5_strap {width 0.216 spacing 0.264 pitch 5.4 offset 4.05}

# PLACEMENT
set place_density 0.50
# The byte crossbars of the merge and the rotator in the middle of the datapath left the global router 4 overflows after 50 rounds at a 20% layer adjustment. Routability-driven placement spreads them.
set place_routability 1
# Inputs may arrive 11 ps after the mean clock arrival in the functional mode and right at it in scan shift, and their registers capture about 20 ps after the mean at the fast corner once the clock's 5% derate is counted. The input buffer is a delay cell, which gives most of that delay without a hold buffer on every input.
set input_buffer HB4xp67_ASAP7_75t_L

# CLOCK TREE
# Hold repair may also use the kit's delay cells, which the general list bars with the other small cells.
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The functional constraints hold the scan enable low, which hides its nets from electrical repair and the scan inputs' hold paths from hold repair. Those repairs free it.
set repair_free_inputs scan_en

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.2
# Margins of the repairs at global route, in ps and percent of the slew limit. With 15 ps, 10 ps and 20%, the routed bank missed setup by 0.44 ps on the scan enable's long wires (15.4 ps lost after global route), hold by 1.5 ps at FF on one scan path (11.5 ps lost), and the slew limit on 7 long nets by up to 6% (a third over their global-route estimate).
set route_margins {setup 25 hold 20 slew 30 scan_hold 20}
# Wire resistance in kohm/um and capacitance in fF/um by layer, written by scripts/fit_layer_rc.py from the sign-off extraction of the routed bank of commit abadb78 (the larger of the fit and the platform's figure). M3 and M4 came out 40 to 50% more resistive than the platform's figures, and M4 16% more capacitive.
set layer_rc {
  M2 {4.7617e-02 1.8454e-01}
  M3 {5.4812e-02 1.6616e-01}
  M4 {2.7984e-02 2.2020e-01}
  M5 {2.4062e-02 1.7159e-01}
}

# FILL
# The placer matches a filler's implant to its neighbours, so the clock gates' RVT needs RVT decaps and fillers too.
set decap_cells {}
set fill_cells {}
foreach flavour $vt_flavours {
  lappend decap_cells DECAPx10_ASAP7_75t_$flavour DECAPx6_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx2_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
# The eco stage's settings stand in a file of their own, so that a change to them reruns that stage alone.
source flow/vlu_bank/eco.tcl
