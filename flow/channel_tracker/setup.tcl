set design channel_tracker
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 4

# cells
set vt_flavours {L SL}
# DFFHQx4 is kept out because it has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set macro_cells {fakeram7_256x32 fakeregfile_128x64}

# synthesis
set synth_corner SS
set clock_period_ps 943
# modules kept apart through mapping
set hierarchy_units {ct_axi_regs ct_reset_sync ct_input_stage ct_sequencer ct_training ct_row_unit ct_phase_estimator ct_output_stage}

# clock tree
# three trunk buffers split the 186 um from the west pin to the center into runs of about 47 um, and three
# levels of tree give the eight taps
set clock_trunk_buffers 3
set clock_tree_levels 3
set clock_spine_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# delay cells of the balancing and of the axi_clk chain, from the fastest to the slowest
set clock_delay_buffers {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_wire_layer M5
# each clock gate drives the root of its own subtree, which the RTL's x1 gate drives slowly
set clock_gate_cell ICGx4_ASAP7_75t_SL
# a place in the tree gets delay buffers when its sinks are this much earlier than the latest
set clock_balance_tolerance_ps 8.0

# repair
# Repair before routing sees estimated wires. From global route to extraction, P17 lost 2.5 ps of its worst
# setup slack at SS and 7.5 ps of its worst hold slack at FF, which these margins cover. P14 lost 41.6 ps of
# setup, in the CORDIC steps under the output stage's hot spot.
set setup_margin_ps 10.0
set hold_margin_ps 10.0
set repair_corners {SS FF}

# routing
# detailed routing runs alone on the machine in make signoff, beside at most one four-thread tool; run P18 gave
# a routed database byte for byte equal to P17's at twelve threads in 1 h 56 min against 2 h 34 min at eight
set route_threads 12
# share of each layer's tracks that global routing leaves to the detailed router
set routing_adjustment 0.10
set global_route_iterations 50
# 0 stops the run at global routing when overflow remains, 1 goes on to learn the violations of a routed database
set allow_congestion 0
set repair_after_global_route 1
set route_end_iteration 64

# ECO on the routed database
# The constraints carry sign-off's derates and the extraction rules are the same, so P14's extracted slack
# equalled sign-off's (setup -31.3 ps at SS, hold +0.3 ps at FF). The margins cover the nets that the ECO
# changes, which repair times on estimates until they are routed and extracted.
# The stage acts only on a failure of the extracted parasitics (see flow/lib/eco.tcl); P17's routed database
# failed nothing (setup +8.8 ps at SS, hold +1.5 ps at FF) and went through unchanged.
set eco_setup_margin_ps 15.0
set eco_hold_margin_ps 5.0
# the plan's limit on axi_clk's mean insertion from clk's, which the project's clock check also holds
set axi_clk_offset_limit_ps 30.0
