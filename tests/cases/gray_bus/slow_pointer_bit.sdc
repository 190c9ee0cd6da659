# Functional mode with one slow Gray pointer bit

source constraints/llr_top.func.sdc

# Load one bit of a lane's write pointer with 60 fF, so that it arrives far behind the other five.
set_load 60.0 [get_nets -of_objects [get_pins {u_channel_3/g_lane[2].u_lane/u_sync_write_pointer/stage1[4]$_SDFF_PP0_/D}]]
