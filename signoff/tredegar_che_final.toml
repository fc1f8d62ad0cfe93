include = "signoff/tredegar_che_final.limits.toml"
design = "build/final_src/design.json"
# at about 200,000 cells the rtl check alone took 32 minutes (aaa73d6), so
# every tool's time-out is tripled
patience = 3

[files]
synth = "build/tredegar_che_final/1_synth.v"
odb = "build/tredegar_che_final/6_final.odb"
gds = "build/tredegar_che_final/6_final.gds"

# keep leaves out the macro placement, which the floorplan scripts hold (the
# ECO leaves them alone) and the floorplan check verifies. The start is the
# base's floorplan database: the floorplan stage places the die, core and
# every pin (flow/floorplan.tcl, flow/pins.tcl), and no later stage script
# creates, moves or removes a pin or changes the die or core, so the base's
# finished layout holds the same pins and outline, and the final revision
# can be judged without the base's full build beside it.
[frozen]
start = "build/tredegar_che/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["build/final_src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/final_src/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/final_src/sim/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the clock and reset pins in the functional mode, which the locked port
# entries leave out: the same driver and load as every other pin
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tb_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains are stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL leaves scan_in unread and scan_out tied low"

# the scan ports in the functional mode, where they idle: the same driver and
# load as every other pin
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asserted at once and released through two flip-flops in clk: u_core_reset for the registers, and one synchronizer for each port group's handshake gating (u_ingress_reset, u_egress_reset, u_inject_reset, u_query_reset)."

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
modes = ["func"]
reason = "The timebase reset is asserted at once and released through two flip-flops in tb_clk (u_timebase.u_tb_reset)."

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.toggle"]
reason = "The epoch tick is a level toggle in tb_clk that changes once every tick and is taken into clk by two flip-flops (u_timebase.u_tick_sync)."

[[crossing]]
scheme = "other"
from = ["rst_n", "tb_rst_n"]
modes = ["shift"]
reason = "With test_mode high the reset pins drive the register resets directly, so that the tester controls them. They are held steady while the chains shift."

# outputs tied by the specification
[[allow]]
what = "constant_output"
names = ["inj_tuser[3]", "inj_tuser[4]", "inj_tuser[5]", "inj_tuser[6]"]
reason = "Bits 6 to 3 of inj_tuser are 0 on every beat, as the interface document states, and synthesis ties them low."

# registers that synthesis replaced by constants
[[retimed]]
registers = [
  "u_front_end.tcp_end_byte[0]", "u_front_end.tcp_end_byte[1]", "fd_offset[1]",
  "u_conn_table.u_entries.compare[*].entry[127]", "u_conn_table.u_entries.wb_stage_entry[127]",
  "u_conn_table.u_entries.wb_entry[127]", "u_scanner.open_behind[0]",
]
reason = "Each of these flip-flops only ever loads one constant and has no reset, so Yosys replaces it with that constant. They can differ from the RTL only before their first load after power-up. In the header-token mode, u_scanner.open_behind[0] loads open_later[0], the inverse of open_upto[0], which is open_value[0] and so colon_before[0], tied to 0 (scanner_match.v): it always loads 1."
