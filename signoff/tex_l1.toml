include = ["signoff/tex_l1.limits.toml", "signoff/tex_l1.bumps.toml"]
design = "designs/tex_l1.json"
# the routed level is large for the tools' default time-outs
patience = 4

[files]
synth = "build/tex_l1/results/asap7/tex_l1/base/1_2_yosys.v"
odb = "build/tex_l1/results/asap7/tex_l1/base/6_final.odb"
gds = "build/tex_l1/results/asap7/tex_l1/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tex_l1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l1.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tex_l1.sdc"]

# ports that the requirement leaves to the specification: the TAP on half a tck period, scan on half a clk
# period, and every port on half the 10 ns test clock in the test modes
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tdo"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# tdo is launched on the falling edge of tck, so the tester's next rising edge leaves it half the period, of
# which it takes a quarter period, as in func
[[timing.port]]
name = ["tdo"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "tex_l1_bank"
lef = "build/tex_l1_bank/views/tex_l1_bank.lef"
gds = "build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.gds"
lib = { slow = "build/tex_l1_bank/views/tex_l1_bank_slow.lib", typical = "build/tex_l1_bank/views/tex_l1_bank_typical.lib", fast = "build/tex_l1_bank/views/tex_l1_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops after the floorplan and joins the partitions' chains with the top's own segments after the first placement, so top flops drive the partitions' scan inputs; with scan_en at 0 a partition reads none of them, which its own sign-off proves against its RTL"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are taken alike and IDLE and BUSY answered alike (interface specification, section Registers), so the slave decodes htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
  "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only bit 0 of a CTRL write has an effect, a counter clears on any write, and ID and STATUS ignore writes (interface specification, section Registers), so the slave passes hwdata[0] alone to the core"

[[allow]]
what = "unread_input"
names = ["req*_addr[0]", "req*_addr[1]", "req*_addr[2]", "req*_addr[3]", "req*_addr[4]"]
reason = "the byte within the sector is ignored and the whole sector returned (specification, section Address map), so the request inputs keep address bits 47:5"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the core only through the two flops of its reset synchronizer, which both edges pass"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizer's flops are scan flops loaded and captured on clk, and rst_n is held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["cold_rst_n"]
modes = ["func"]
reason = "cold_rst_n is asynchronous and reaches the core only through the two flops of its own reset synchronizer, which both edges pass"

[[crossing]]
scheme = "other"
from = ["cold_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizer's flops are scan flops loaded and captured on clk, and cold_rst_n is held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_bist_ctrl.u_trst_sync.*"]
reason = "trst_n reaches the core through its own two-flop reset synchronizer on clk, which holds the BIST request synchronizer clear"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 has trst_n clear the TAP controller and instruction register asynchronously; the board holds tms high across its release, so the controller stays in Test-Logic-Reset whichever tck edge comes first"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
reason = "the BIST request is a level held in the TCK domain and crosses into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_req"]
reason = "the AHB request is a level handshake from hclk into clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_write", "u_ahb_slave.core_addr", "u_ahb_slave.core_wdata"]
reason = "address, direction and write data are held in hclk registers from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_core_ctrl.core_running"]
reason = "the acknowledge and the core's running state are levels that cross from clk into hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "read data and the error flag are held in clk registers while the acknowledge is high and are sampled in hclk only after it is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.status"]
reason = "the four STATUS fields are levels that cross from clk into hclk through a two-flop synchronizer each, and the register reads each field on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.result_done"]
reason = "the BIST done flag is a level that crosses from clk into tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_fail"]
reason = "the fail flags are stable once done is set and are read in tck only through the synchronized done"
