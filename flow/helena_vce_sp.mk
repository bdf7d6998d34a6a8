# Settings of helena_vce_sp where they differ from helena_vce's in flow/config.mk, which reads this
# file last.

# setup
LEVEL_DESIGN := design_sp.json
LEVEL_BUILD := build/sp
FLOW_BUILD := $(LEVEL_BUILD)/flow
LEVEL_SETTINGS := $(LEVEL_BUILD)/settings.mk
LEVEL_PIN_DOC := doc/integration_sp.rst
SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
# the level's constraints source helena_vce's
SDC_FILES := $(wildcard constraints/helena_vce.*.sdc) $(wildcard constraints/helena_vce_sp.*.sdc)

# floorplan
# Outline from the derivative's first synthesis with its single-port buffer: 527,896 um2 of
# standard cells and 1,180,178 um2 of macros at 53% of the core less the keep-out give a die
# height of 1453.9 um, 380 rows, and at 1.6:1 a die of 2330.24 x 1456.40 um on whole sites.
export FLOORPLAN_ROWS := 380
export FLOORPLAN_SITES := 4813
export FLOORPLAN_BUFFER_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist
export FLOORPLAN_NORTH_MACROS := 2
export FLOORPLAN_SOUTH_MACROS := 2
export FLOORPLAN_SOUTH_FLUSH := 2

# placement
export PLACE_CAPTURE_FLOPS := 1

# reset trees
# The smaller die gives the core reset tree less wire than helena_vce's, and its least delay at the
# fast corner was 0.628 ns at placement against the budget of 0.68 ns, so the core root takes a
# delay cell ahead of it too.
export RESET_TREE_ROOT_DELAY_core := sg13g2_buf_4 sg13g2_dlygate4sd3_1

# Fault cases of the checks' self-tests that name what the derivative lacks: its buffer has four
# read selects, and its core clock leaves take other names.
RESET_ARRIVALS_FAULT_SINK = u_buffer.read_select[3]$$_DFF_PP0_
CLOCK_SKEW_FAULT_LEAF = $(CHECK_SCAN_UNMADE_LEAF)
