# setup
# The level that the flow and the checks build: helena_vce, whose settings are those of this file,
# or helena_vce_sp, whose own file (read at the end) sets what differs from them.
ALL_LEVELS := helena_vce helena_vce_sp
LEVEL ?= helena_vce
$(if $(and $(filter 1,$(words $(LEVEL))),$(filter $(LEVEL),$(ALL_LEVELS))),,$(error LEVEL is $(LEVEL), not one of $(ALL_LEVELS)))
export FLOW_TOP := $(LEVEL)
LEVEL_DESIGN := design.json
LEVEL_BUILD := build
# the checks that read the settings as a file read this one
LEVEL_SETTINGS := flow/config.mk
# the notes with the pin order table of the level's views
LEVEL_PIN_DOC := doc/integration.rst
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SDC_FILES := $(wildcard constraints/helena_vce.*.sdc)

# The placer, tree builder and router give another layout at another thread count, so every
# stage that changes the layout runs at this one.
export LAYOUT_THREADS := 6
export FLOW_SITE := CoreSite
export FLOW_SIGNAL_LAYERS := Metal2-Metal5
export FLOW_PIN_LAYER_HORIZONTAL := Metal3
export FLOW_PIN_LAYERS_VERTICAL := Metal4 Metal2
# The clock trunks and the upper reset tree levels are routed on a rule of their own, wider and
# farther from their neighbours, since a neighbour's edge coupled onto a long reset net can clear
# a domain.
export FLOW_NDR_NAME := guarded
export FLOW_NDR_WIDTH := *2
export FLOW_NDR_SPACING := *2

# Cells that no netlist of the flow may hold. sg13g2_sdfbbp_1, the set-and-clear scan flop: the
# kit's standard cell library release notes (revisions 0.1.2 and 0.1.3) call it obsolete and not
# recommended, its layout not reworked with the other cells and in need of a full redesign, and
# the kit's Liberty marks it dont_use.
export FLOW_BARRED_CELLS := sg13g2_sdfbbp_1

# synthesis: registers that share an enable share a clock gate, at most eight of them so that
# the gate drives them without a tree under the kit's fanout limit of 8. At a least set of three
# bits, synthesis counted the register port's 45 request bits (req_we, req_addr, req_wdata, whose
# enable takes reg_req) among its small sets and left all of reg_clk ungated, once STATUS bit 6 read
# a register of its own; at two they take their six gates again.
export SYNTH_CLOCK_GATE := sg13g2_slgcp_1
export SYNTH_CLOCK_GATE_MIN_BITS := 2
export SYNTH_CLOCK_GATE_MAX_BITS := 8
# Registers that load from an SRAM's output keep their enable multiplexers, because behind a gate
# their clock would come before the macro's, which must lead them by 0 to 0.3 ns. So do the
# registers on port paths, whose clock must stay within 0.25 ns of the mean arrival.
export SYNTH_CLOCK_GATE_EXCEPT := u_classifier.cmap_rdata u_classifier.wr_route u_classifier.wr_vc \
  u_desc_queue.head_desc u_scheduler.out_word u_scheduler.stall_count u_tx.credit u_tx.frame_sof_code \
  u_tx.frame_vc u_tx.store

# floorplan
export FLOORPLAN_UTILIZATION := 53
export FLOORPLAN_ASPECT := 1.6
export FLOORPLAN_ROWS := 484
export FLOORPLAN_SITES := 6123
export FLOORPLAN_CORE_MARGIN := 10
export FLOORPLAN_KEEPOUT := 300
export FLOORPLAN_KEEPOUT_HALO := 20
export FLOORPLAN_MACRO_HALO := 10
export FLOORPLAN_SPINE_CHANNEL := 100
# Buffer macros by row, and the spine's descriptor SRAM and class map. The south row's first macro
# is raised above the keep-out when the core is too narrow for all four east of it.
export FLOORPLAN_BUFFER_MACRO := RM_IHPSG13_2P_1024x32_c2_bm_bist
export FLOORPLAN_NORTH_MACROS := 4
export FLOORPLAN_SOUTH_MACROS := 4
export FLOORPLAN_SOUTH_FLUSH := 3
export FLOORPLAN_SPINE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# power grid
export PDN_RAIL_WIDTH := 0.44
export PDN_STRAP_WIDTH := 2.0
export PDN_STRAP_PITCH := 30.24
export PDN_PIN_WIDTH := 6.0
export PDN_PIN_PITCH := 37.8

# scan
export SCAN_CORE_CHAINS := 6
export SCAN_BAND := 60

# placement
# The target density holds at global placement only: repair, the reset trees, the spares and the
# clock trees add their cells after it, and at 0.62 the tree-stage layout had 637 of its 1,763
# occupied 28.8 um windows above 0.62 (90th percentile 0.71). The global route's edges over the
# adjusted capacity lay in the densest of them, two logic blocks east of the centre, on the gcell
# columns under the TopMetal1 pins, whose stacked vias leave about two vertical tracks. At 0.55,
# 0.62 scaled by 0.62/0.71, the 90th percentile at the tree stage is 0.62 again.
export PLACE_DENSITY := 0.55
export PLACE_SEED := 1
export PLACE_PORT_REGISTERS := pcs_tx_* xbar_out_* xbar_in_ready stop_ack link_up reg_ack reg_err reg_rdata*
export PLACE_PORT_REGISTER_DISTANCE := 120
# capture flops of the buffer macros placed along their pin edges by the place stage (1) or by the placer (0)
export PLACE_CAPTURE_FLOPS := 0

# reset trees
export RESET_TREE_FANOUT := 8
# Each buffer with the largest load in pF at which its output transition stays within 0.2 ns at
# the slow corner, from an input transition of 0.2 ns (the kit's Liberty tables). At 0.3 ns the
# router's estimate still had long tree nets that switching neighbours could flip after the ECO.
export RESET_TREE_BUFFERS := sg13g2_buf_1 0.03 sg13g2_buf_2 0.059 sg13g2_buf_4 0.115 sg13g2_buf_8 0.235 sg13g2_buf_16 0.47
export RESET_TREE_NDR_LEVELS := 3
# The delay cells by the same rule; the builder puts them ahead of a root and does not size them.
export RESET_TREE_DELAY_BOUNDS := sg13g2_dlygate4sd3_1 0.027
# Each node is sized so that its placement estimate times this factor lies within its bound. The
# extracted slow load of release 1.2's nodes was up to 1.15 times the builder's estimate, and up
# to 1.36 times on a few nets that the router took round a detour.
export RESET_TREE_ESTIMATE_FACTOR := 1.25
# Room for the next metal change. For each spare cluster with a core_clk flop within 150 um of
# its centre, the core reset tree keeps a node of its own within 200 um, with two of its fanout
# free, sized against its bound less two RESET_B pins and two 200 um wires, and releasing no
# sooner than the domain's minimum-delay budget at the fast corner. The builder takes the flops
# within 170 um, since later legalization moves them, and puts the node within 150 um.
export RESET_TREE_RESERVE_DOMAIN := core
export RESET_TREE_RESERVE_CLOCK := core_clk
export RESET_TREE_RESERVE_FLOP_DISTANCE := 170
export RESET_TREE_RESERVE_REACH := 150
export RESET_TREE_RESERVE_NODE_DISTANCE := 200
export RESET_TREE_RESERVE_PINS := 2
export RESET_TREE_RESERVE_WIRE := 200
export RESET_TREE_RESERVE_MIN_DELAY := 0.68
# Delay cells ahead of a root, by domain, so that the least reset delay at the fast corner meets
# the minimum-delay budget of its domain, the first beside the root. The reg domain has a third
# since its nodes are sized with the estimate factor: with two its least delay was 0.881 ns
# against its budget of 0.88 ns. A buffer drives each root, because a delay cell has no larger
# size and a root of sg13g2_buf_16 with its wire took it over its bound.
export RESET_TREE_ROOT_DELAY_reg := sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
export RESET_TREE_ROOT_DELAY_path := sg13g2_buf_4 sg13g2_dlygate4sd3_1
export RESET_TREE_ROOT_DELAY_rx := sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

# spare cells, about 2% of the 25,509 logic cells of release 1.1, in clusters on a square grid.
# The base kit holds what the metal change of release 1.2.1 took from its cluster (a flop, two
# nand2, three inv, an a21o and an o21ai), so that any cluster can take a change of that size,
# with a nor2 and a mux2. An extra kit adds one nand2, nor2, inv, a21o, o21ai and flop, and the
# xor2 and buf_8, which that change did not need.
export SPARE_CELLS := 510
export SPARE_PITCH := 330
export SPARE_DISTANCE := 340
export SPARE_CLUSTER_WIDTH := 40
export SPARE_BASE_KIT := sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 \
  sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_sdfrbp_1
export SPARE_EXTRA_KIT := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
  sg13g2_buf_8 sg13g2_sdfrbp_1
# Room for a later change on each cluster with a core_clk flop within SPARE_BOUND_REACH um of its
# point: an ungated core_clk leaf within SPARE_LEAF_REACH and a core reset node within
# SPARE_NODE_REACH, each with SPARE_FREE_LOADS free loads under the fanout limit (Manhattan, um).
export SPARE_BOUND_REACH := 150
export SPARE_LEAF_REACH := 150
export SPARE_NODE_REACH := 200
export SPARE_FREE_LOADS := 2
# The tree builder stopped on a dont_touch flop on another kit. It runs through here, where the
# spare flops' clock pins are tied.
export SPARE_FLOP_DONT_TOUCH := 1

# clock trees
# The roots stand below the north macro row, 384 um under the clock pin, because the channel
# between the north macros is full of port registers and a buffer put there is legalized far away.
export CTS_ROOT_DEPTH := 400
export CTS_DRIVER := sg13g2_buf_8
export CTS_LEAF := sg13g2_buf_8
export CTS_DELAY := sg13g2_buf_2
export CTS_BUFFERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_FREE_TOLERANCE := 0.05
export CTS_MAX_SKEW := 0.15
export CTS_SETUP_MARGIN := 0.05
export CTS_HOLD_MARGIN := 0.1
# clock nets up to this many cells below their port take the wider rule
export CTS_NDR_LEVELS := 3
# A leaf with free loads this far beyond the reach of a bounded spare cluster moves toward it (um):
# a sibling leaf added instead loads its parent net, which delays the other leaves there.
export CTS_SPARE_NUDGE := 80
# Ports of the budgets against the mean clock arrival, test and asynchronous ports left out. The
# first registers through logic from the inputs and back from the outputs keep their leaves in
# the tree stage, and the clock check holds them within the offset.
export CTS_PORT_INPUTS := pcs_rx_* xbar_out_ready xbar_in_* reg_req reg_we reg_addr* reg_wdata*
export CTS_PORT_OUTPUTS := pcs_tx_* xbar_out_* xbar_in_ready reg_ack reg_err reg_rdata* stop_ack link_up

# routing
export ROUTE_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_CONGESTION_ITERATIONS := 100
export ROUTE_SETUP_MARGIN := 0.05
export ROUTE_DIODE := sg13g2_antennanp
export ROUTE_ANTENNA_MARGIN := 10
export ROUTE_PORT_BUFFER := sg13g2_buf_2
# The fill cells as wide as a decap or wider are left out, since the widest cell that fits is taken.
export ROUTE_FILL_CELLS := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# repairs on the routed layout
export ECO_ROUNDS := 3
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN := 0.1
export ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# extraction and layout
export FINISH_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Supply feed points of the drop analysis, where the chip's TopMetal2 straps cross the TopMetal1
# pins. The chip's straps are taken 400 um apart for each net, VDD and VSS 200 um apart, until
# chip integration gives their places.
POWER_CHIP_PITCH := 400
POWER_CHIP_OFFSETS := --offset VDD 100 --offset VSS 300

# metal-only changes: the only cells whose connections a change may rewire
export ECO_CELLS := spare_* u_csr.g_metal_revision*.u_bit.g_*.u_cell

# the derivative's own settings
ifneq ($(LEVEL),helena_vce)
include flow/$(LEVEL).mk
endif
