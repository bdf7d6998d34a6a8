# setup
export FLOW_TOP := helena_vce
export FLOW_SITE := CoreSite
export FLOW_SIGNAL_LAYERS := Metal2-Metal5
export FLOW_PIN_LAYER_HORIZONTAL := Metal3
export FLOW_PIN_LAYERS_VERTICAL := Metal4 Metal2

# floorplan
export FLOORPLAN_UTILIZATION := 53
export FLOORPLAN_ASPECT := 1.6
export FLOORPLAN_CORE_MARGIN := 10
export FLOORPLAN_KEEPOUT := 300
export FLOORPLAN_KEEPOUT_HALO := 20
export FLOORPLAN_MACRO_HALO := 10
export FLOORPLAN_SPINE_CHANNEL := 100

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
export PLACE_DENSITY := 0.62
export PLACE_SEED := 1
