include = "signoff/echo_canceller.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/echo_canceller/1_synth.v"
def = "build/echo_canceller/6_final.def"
gds = "build/echo_canceller/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/echo_canceller/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["gen_window*/u_macro/addr0*", "gen_window*/u_macro/addr1*", "gen_window*/u_macro/wmask0*",
        "gen_map*/u_macro/addr0*", "gen_map*/u_macro/addr1*", "gen_map*/u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 1.5 ns holds there"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset ports drive the flops in shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at 0 in func and at 1 in scan_shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_cdc.*", "u_response_cdc.*", "u_core_reset_sync.*"]
reason = "four-phase request and acknowledge levels through two-flop synchronizers, and the core reset state seen by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_access_cdc.payload_q*", "u_response_cdc.payload_q*"]
reason = "the payload is held while the request or acknowledge is high and captured only after the synchronized level rises"
