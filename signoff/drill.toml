include = "signoff/mignonette_eq.limits.toml"
name = "drill-$drill"
design = "$build/drills/$drill/design.json"
patience = 2

# set by make drill-signoff
[vars]
drill = "control"
build = "build"
base = "build/final"

[files]
synth = "$build/drills/$drill/synth/mignonette_eq.v"
def = "$build/drills/$drill/final/mignonette_eq.def"
gds = "$build/drills/$drill/final/mignonette_eq.gds"

# a change of metal and vias alone: the cells and fill, pins and outline of the final database stay
[frozen]
start = "$base/mignonette_eq.def"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_receiver.ack", "u_registers.u_config_sender.req", "u_registers.u_snapshot_receiver.ack", "u_registers.u_snapshot_sender.req"]
reason = "request and acknowledge of the two register handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_sender.data_hold", "u_registers.u_snapshot_sender.data_hold"]
to = ["u_registers.u_config_receiver.data_out", "u_registers.u_snapshot_receiver.data_out"]
reason = "holding registers loaded only as the request rises and captured once the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, and the port keeps the requirements' 32 bits"

[decks]
extra_rules = false
