include = "signoff/ppmrx.limits.toml"
design = "design.json"
# About 170,000 placed cells and eight SRAMs: every tool gets four times its
# usual time.
patience = 4

# A run with -D stage=5_1_grt judges the logic of an earlier database, and
# -D variant=NAME the results of another flow variant.
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/sky130hd/ppmrx/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ppmrx/$variant/$stage.odb"
gds = "build/flow/results/sky130hd/ppmrx/$variant/6_final.gds"

# One SDC serves both modes, which it reads from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ppmrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmrx.sdc"]

# The run-time LEF copies carry antenna gate area on every input pin, which
# the kit's LEFs lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = [
  "u_channel_buffer/u_bank*/u_macro/addr0*",
  "u_channel_buffer/u_bank*/u_macro/addr1*",
  "u_channel_buffer/u_bank*/u_macro/wmask0*",
  "u_decoder/u_extrinsic/u_bank*/u_macro/addr0*",
  "u_decoder/u_extrinsic/u_bank*/u_macro/addr1*",
  "u_decoder/u_extrinsic/u_bank*/u_macro/wmask0*",
]
reason = "The SRAM view limits these pins to 0.04 ns of slew, the end of its characterised range, which no cell meets at the slow corner. The SDC's 0.75 ns design limit holds them instead."

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port/request_level"]
reason = "Request level of the four-phase register handshake, from reg_clk into slot_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port/ack_level"]
reason = "Acknowledge level of the four-phase register handshake, from slot_clk into reg_clk"

# The held registers of the RTL (held_write, held_address, held_data) take
# the names of the ports that they drive in the netlist.
[[crossing]]
scheme = "qualified"
from = ["u_csr_port/register_write", "u_csr_port/register_address", "u_csr_port/register_write_data"]
reason = "Address, write enable and data are held on the reg_clk side while the request level is high and are read only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port/read_held"]
reason = "Read data are held on the slot_clk side while the acknowledge level is high and are taken only after the acknowledge synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["slot_rst_n"]
to = ["u_reset_control/u_slot_request/first_stage"]
reason = "The slot reset is passed to the reg_clk side, which withdraws csr_ack before it grants the reset"

[[crossing]]
scheme = "reset"
from = ["slot_rst_n", "reg_rst_n", "u_reset_control/grant"]
modes = ["func"]
reason = "Both resets and the reg_clk grant assert asynchronously and are released through the reset synchronisers"

[[crossing]]
scheme = "other"
from = ["slot_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers and the grant, so that the tester drives every reset pin directly"

[[allow]]
what = "unread_input"
names = ["csr_wdata[22]", "csr_wdata[23]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "No register holds write data bits 22, 23, 30 and 31 (PPMRX interface description, register map), so synthesis removes their capture flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan ports stand in the RTL with the outputs tied low, and the flow swaps flops for scan flops and stitches the chains"

# The committed hand-off views (views/) equal the ones that make handoff
# builds from the final database and the extraction of sign-off's first,
# parasitics-only run (make signoff runs it before the full run).
[[rebuilt]]
committed = "views/ppmrx.lef"
built = "build/handoff/ppmrx.lef"

[[rebuilt]]
committed = "views/ppmrx_*.lib"
built = "build/handoff/ppmrx_*.lib"

# Feed points at the west and east ends of every met5 strap, where the
# chip grid joins the block. They follow the outline that flow/floorplan.py
# writes for the current netlist.
[power]
sources.VDD = [
  ["met5", 1.0, 13.6], ["met5", 2928.28, 13.6],
  ["met5", 1.0, 68.0], ["met5", 2928.28, 68.0],
  ["met5", 1.0, 122.4], ["met5", 2928.28, 122.4],
  ["met5", 1.0, 176.8], ["met5", 2928.28, 176.8],
  ["met5", 1.0, 231.2], ["met5", 2928.28, 231.2],
  ["met5", 1.0, 285.6], ["met5", 2928.28, 285.6],
  ["met5", 1.0, 340.0], ["met5", 2928.28, 340.0],
  ["met5", 1.0, 394.4], ["met5", 2928.28, 394.4],
  ["met5", 1.0, 448.8], ["met5", 2928.28, 448.8],
  ["met5", 1.0, 503.2], ["met5", 2928.28, 503.2],
  ["met5", 1.0, 557.6], ["met5", 2928.28, 557.6],
  ["met5", 1.0, 612.0], ["met5", 2928.28, 612.0],
  ["met5", 1.0, 666.4], ["met5", 2928.28, 666.4],
  ["met5", 1.0, 720.8], ["met5", 2928.28, 720.8],
  ["met5", 1.0, 775.2], ["met5", 2928.28, 775.2],
  ["met5", 1.0, 829.6], ["met5", 2928.28, 829.6],
  ["met5", 1.0, 884.0], ["met5", 2928.28, 884.0],
  ["met5", 1.0, 938.4], ["met5", 2928.28, 938.4],
  ["met5", 1.0, 992.8], ["met5", 2928.28, 992.8],
  ["met5", 1.0, 1047.2], ["met5", 2928.28, 1047.2],
  ["met5", 1.0, 1101.6], ["met5", 2928.28, 1101.6],
  ["met5", 1.0, 1156.0], ["met5", 2928.28, 1156.0],
  ["met5", 1.0, 1210.4], ["met5", 2928.28, 1210.4],
  ["met5", 1.0, 1264.8], ["met5", 2928.28, 1264.8],
  ["met5", 1.0, 1319.2], ["met5", 2928.28, 1319.2],
  ["met5", 1.0, 1373.6], ["met5", 2928.28, 1373.6],
  ["met5", 1.0, 1428.0], ["met5", 2928.28, 1428.0],
  ["met5", 1.0, 1482.4], ["met5", 2928.28, 1482.4],
  ["met5", 1.0, 1536.8], ["met5", 2928.28, 1536.8],
  ["met5", 1.0, 1591.2], ["met5", 2928.28, 1591.2],
  ["met5", 1.0, 1645.6], ["met5", 2928.28, 1645.6],
  ["met5", 1.0, 1700.0], ["met5", 2928.28, 1700.0],
  ["met5", 1.0, 1754.4], ["met5", 2928.28, 1754.4],
  ["met5", 1.0, 1808.8], ["met5", 2928.28, 1808.8],
  ["met5", 1.0, 1863.2], ["met5", 2928.28, 1863.2],
  ["met5", 1.0, 1917.6], ["met5", 2928.28, 1917.6],
]
sources.VSS = [
  ["met5", 1.0, 40.8], ["met5", 2928.28, 40.8],
  ["met5", 1.0, 95.2], ["met5", 2928.28, 95.2],
  ["met5", 1.0, 149.6], ["met5", 2928.28, 149.6],
  ["met5", 1.0, 204.0], ["met5", 2928.28, 204.0],
  ["met5", 1.0, 258.4], ["met5", 2928.28, 258.4],
  ["met5", 1.0, 312.8], ["met5", 2928.28, 312.8],
  ["met5", 1.0, 367.2], ["met5", 2928.28, 367.2],
  ["met5", 1.0, 421.6], ["met5", 2928.28, 421.6],
  ["met5", 1.0, 476.0], ["met5", 2928.28, 476.0],
  ["met5", 1.0, 530.4], ["met5", 2928.28, 530.4],
  ["met5", 1.0, 584.8], ["met5", 2928.28, 584.8],
  ["met5", 1.0, 639.2], ["met5", 2928.28, 639.2],
  ["met5", 1.0, 693.6], ["met5", 2928.28, 693.6],
  ["met5", 1.0, 748.0], ["met5", 2928.28, 748.0],
  ["met5", 1.0, 802.4], ["met5", 2928.28, 802.4],
  ["met5", 1.0, 856.8], ["met5", 2928.28, 856.8],
  ["met5", 1.0, 911.2], ["met5", 2928.28, 911.2],
  ["met5", 1.0, 965.6], ["met5", 2928.28, 965.6],
  ["met5", 1.0, 1020.0], ["met5", 2928.28, 1020.0],
  ["met5", 1.0, 1074.4], ["met5", 2928.28, 1074.4],
  ["met5", 1.0, 1128.8], ["met5", 2928.28, 1128.8],
  ["met5", 1.0, 1183.2], ["met5", 2928.28, 1183.2],
  ["met5", 1.0, 1237.6], ["met5", 2928.28, 1237.6],
  ["met5", 1.0, 1292.0], ["met5", 2928.28, 1292.0],
  ["met5", 1.0, 1346.4], ["met5", 2928.28, 1346.4],
  ["met5", 1.0, 1400.8], ["met5", 2928.28, 1400.8],
  ["met5", 1.0, 1455.2], ["met5", 2928.28, 1455.2],
  ["met5", 1.0, 1509.6], ["met5", 2928.28, 1509.6],
  ["met5", 1.0, 1564.0], ["met5", 2928.28, 1564.0],
  ["met5", 1.0, 1618.4], ["met5", 2928.28, 1618.4],
  ["met5", 1.0, 1672.8], ["met5", 2928.28, 1672.8],
  ["met5", 1.0, 1727.2], ["met5", 2928.28, 1727.2],
  ["met5", 1.0, 1781.6], ["met5", 2928.28, 1781.6],
  ["met5", 1.0, 1836.0], ["met5", 2928.28, 1836.0],
  ["met5", 1.0, 1890.4], ["met5", 2928.28, 1890.4],
  ["met5", 1.0, 1944.8], ["met5", 2928.28, 1944.8],
]
