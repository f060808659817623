include = "signoff/echo_canceller.limits.toml"
name = "echo_canceller_eco"
design = "design.json"
patience = 3

# The ECO netlist is proved equal to the frozen netlist, the base revision's
# final one.
[files]
synth = "build/echo_canceller_eco/base_6_final.v"
def = "build/echo_canceller_eco/6_final.def"
gds = "build/echo_canceller_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eco_scan_shift.sdc"]

[frozen]
start = "build/echo_canceller/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["met5", "via4"]
reason = "the extended-temperature ECO may only buffer and size data paths; function, macros, pins, the grid's met5 straps and the clock tree stay as in the base revision"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/echo_canceller/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["gen_window*u_macro/addr0*", "gen_window*u_macro/addr1*", "gen_window*u_macro/wmask0*",
        "gen_map*u_macro/addr0*", "gen_map*u_macro/addr1*", "gen_map*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 1.0 ns holds there"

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

# the ECO's own targets

[[goal]]
figure = "instances_touched"
value = "cells_added + cells_resized + cells_moved"
max = 3000

# no setup loss in either mode, against the base revision's sign-off (run 026)
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.728781

[[goal]]
figure = "setup_slack_scan_shift_ss_100C_1v60_ns"
min = 1.422842
