# DESIGN
DESIGN       := fennel_ldq
FAST_ENTRIES ?= 24
# Thread counts are pinned, since placement, repair and routing repeat
# exactly only at a fixed count. Detailed routing runs alone and gets more
# threads than the other stages: at ten, route-k's took 172 minutes and
# about an hour for each ECO route, with a peak of about 31 GB.
THREADS      ?= 4
ROUTE_THREADS ?= 14

# LIBRARIES
# Every Vt flavour is read, so the timer and the resizer see the whole kit.
# Synthesis and repair narrow it down below.
LIB_VTS      := R L SL
MACROS       := fakeregfile_128x64 fakeregfile_32x46

# SYNTHESIS
SYNTH_PERIOD_PS := 1250
SYNTH_CORNER    := SS
# Vt plan: ABC maps logic to RVT and LVT, flops are LVT, and SLVT enters only
# where repair_timing swaps a critical cell. The SLVT share must stay under
# the specification's 32% of cells.
SYNTH_LOGIC_VTS := R L
SYNTH_FLOP_VT   := L
SLVT_MAX_PCT    := 32
# Flops without a scan twin are barred, so every register can be swapped for
# an SDFH/SDFL cell after synthesis.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                   DFFASRHQNx1* DHLx* DLLx*

# FLOORPLAN
# The outline was fixed at RTL freeze, from the frozen netlist at 50%
# starting utilization in a 2:1 die
DIE_WIDTH        := 211.68
DIE_HEIGHT       := 105.84
CORE_MARGIN      := 1.08
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL   := M5
# Band between the table copies and the north pins for the dispatch input registers
NORTH_REGISTER_BAND := 10.8
# Payload macro center line, as a fraction of the core height from the south edge
PAYLOAD_BAND_CENTER := 0.45
# Channel between the two macros of a bank pair
BANK_CHANNEL     := 21.6
# Rows are cut this far around every macro (keep-out for pin access and straps)
MACRO_HALO       := 1.08
# Extra room beside the macro pin edge, held at low density for hold buffers
MACRO_PIN_CHANNEL := 6.48
MACRO_PIN_CHANNEL_DENSITY := 40
TAP_DISTANCE     := 25

# POWER GRID
SIGNAL_LAYERS    := M1 M2 M3 M4 M5 M6 M7
POWER_ONLY_LAYERS := M8 M9
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
BUMP_PITCH       := 50
BUMP_PAD         := 16

# PLACEMENT
# At 0.62 the first route (route-d) took 1 h 48 min to clear 63,117 markers and
# ended global route 48 ps short of setup; 0.55 gave -38 ps and 7 ps of hold
# miss at FF instead of 52 (route-f).
PLACE_DENSITY    := 0.55
# The placer's congestion estimate stays near 1.2 in the hottest tiles however
# far it inflates cells (thirty rounds moved it from 1.27 to 1.19 and took ten
# minutes), so inflation stops at 1.25, which the first rounds reach. Global
# routing is the real measure of routability.
PLACE_ROUTABILITY_TARGET := 1.25
# Inputs whose port buffer is a hold cell (flow/place.tcl says why)
PORT_DELAY_INPUTS := disp_* flush_* reg_req reg_we reg_addr* reg_wdata*
PORT_DELAY_CELL  := HB4xp67_ASAP7_75t_R
SCAN_CHAINS      := 16
SCAN_GROUPS      := 4
# Flops left out of the chains: the shift phase ring and the reset synchronizers
SCAN_EXCLUDE     := u_clocks.phase* u_clocks.u_*_rst_sync.*
# Leaf clock gates drive their flops directly, at most this many each, and
# spread over at most this half perimeter in um. With ICGx5 the worst clock
# pin of 24 flops read 38.6 ps of slew at TT on placement estimates, against
# 42.8 ps for ICGx3 with 16 flops in 20 um.
LEAF_GATE_FLOPS  := 24
LEAF_GATE_SPAN   := 30
LEAF_GATE_CELL   := ICGx5_ASAP7_75t_L

# CLOCK TREE
# Clock pin slew is held below the sign-off limit of 60 ps at the typical corner
CTS_MAX_SLEW     := 60
CTS_NETS         := clk_root reg_clk_root scan_clk
CTS_ROOT_BUFFER  := BUFx24_ASAP7_75t_L
CTS_BUFFERS      := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 40
# The leaf gates are the root trees' sinks, and the tree builder clusters
# them by its macro settings
CTS_GATE_CLUSTER_SIZE := 8
CTS_GATE_CLUSTER_DIAMETER := 30
# Clock delays for the register tree and the phase ring, which is delayed
# past the latest leaf gate by this margin
CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_L
RING_CLOCK_MARGIN := 40
# Clock pins of the reset synchronizers' first flops, which are delayed to
# the mean clock arrival of the clk flops
RESET_SYNC_CLOCK_PINS := u_clocks.u_core_rst_sync.first/CLK u_clocks.u_reg_core_rst_sync.first/CLK
SETUP_MARGIN     := 0
# Hold margin in ps at every corner for the step from estimated to extracted wires
HOLD_MARGIN      := 10
# Delay cells for hold repair, RVT for the most delay and the least leakage
HOLD_CELLS       := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# POST-ROUTE ECO
# Margins in ps for the ECO's repair on extracted wires. The nets that it
# touches have no wires while it repairs, which reads setup slightly
# optimistic and hold slightly pessimistic.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN  := 5
# Passes of the func session's setup repair, each ended by reading the
# extracted wires again, while setup on them is negative (flow/eco.tcl)
ECO_SETUP_PASSES := 6
# Buffer that takes the far loads of a net over the slew limit on its routed
# wires, which repair_design then sizes (flow/eco.tcl)
SLEW_SPLIT_CELL  := BUFx4f_ASAP7_75t_R

# ROUTING
# Global-route capacity taken off each layer, by layer
GRT_ADJUSTMENTS  := M2 0.4 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1

# FINISH
# Fillers of every Vt, because the filler must match the implant of its row
# segment's neighbours
FILL_CELLS       := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
