patience = 4
# eq_clk is core_clk divided by 2 in the clock generator, with edges aligned at the pins
related_clocks = [["core_clk", "eq_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_clock_gates.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte-address bits are not decoded"

# crossings between apb_clk and core_clk, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_eq_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset pin clears only its domain's two-flop synchronizer, whose output resets the domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request", "u_config_bridge.acknowledge", "u_config_bridge.load_wanted",
        "u_status_bridge.request", "u_status_bridge.acknowledge", "u_core_reset_sync.held",
        "u_pipeline.seg_lock", "u_pipeline.field_lock", "u_pipeline.u_sequencer.aligned",
        "u_status_bridge.overflow_flag",
        "u_status_bridge.slot_error_flag", "u_status_bridge.sweep_flag"]
reason = "handshake requests and acknowledges, the core reset level and independent status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.staging", "u_config_bridge.request_apply", "u_config_bridge.request_clear"]
reason = "configuration held in apb_clk staging registers while the synchronized request loads the core shadows"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.request_slot", "u_status_bridge.core_value"]
reason = "status slot and snapshot held by the four-phase handshake while the other side loads them"

