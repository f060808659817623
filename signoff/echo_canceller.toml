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
name = ["gen_window*u_macro/addr0*", "gen_window*u_macro/addr1*", "gen_window*u_macro/wmask0*",
        "gen_map*u_macro/addr0*", "gen_map*u_macro/addr1*", "gen_map*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 1.5 ns holds there"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_penable"]
reason = "registers are word-aligned and at most 17 bits wide, and the slave starts every transfer in its setup phase, so the access phase needs no apb_penable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through its two-flop synchronizer"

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
scheme = "qualified"
from = ["u_access_cdc.payload_q*", "u_response_cdc.payload_q*"]
reason = "the payload is held while the request is high and captured only after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_cdc.request_q", "u_access_cdc.acknowledge_q", "u_response_cdc.request_q", "u_response_cdc.acknowledge_q"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_reset_stage.reset_hold_reg"]
reason = "the core register file's reset state, seen by the APB slave through a two-flop synchronizer so that it answers with an error while the core is in reset"
