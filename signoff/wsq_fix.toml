include = "signoff/wsq_spare.limits.toml"
design = "build/fix/src/design.json"
related_clocks = [["core_clk", "fab_clk"]]
patience = 2

[vars]
spare = "build/spare/flow"
fix = "build/fix/flow"

[files]
synth = "$fix/synth/wsq.v"
def = "$fix/final/wsq.def"
gds = "$fix/final/wsq.gds"

[[mode]]
name = "func"
sdc = ["fix/constraints/wsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsq_shift.sdc"]

# the scan port keeps its shift budget against scan_clk in func, where its paths are cut
[[timing.port]]
name = ["scan_in_i*", "scan_out_o*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD = [
  ["M9", 10.26, 23.76], ["M9", 53.46, 23.76], ["M9", 96.66, 23.76], ["M9", 139.86, 23.76],
  ["M9", 183.06, 23.76], ["M9", 226.26, 23.76], ["M9", 269.46, 23.76], ["M9", 312.66, 23.76],
  ["M9", 355.86, 23.76], ["M9", 399.06, 23.76], ["M9", 442.26, 23.76], ["M9", 485.46, 23.76],
  ["M9", 528.66, 23.76], ["M9", 31.86, 66.96], ["M9", 75.06, 66.96], ["M9", 118.26, 66.96],
  ["M9", 161.46, 66.96], ["M9", 204.66, 66.96], ["M9", 247.86, 66.96], ["M9", 291.06, 66.96],
  ["M9", 334.26, 66.96], ["M9", 377.46, 66.96], ["M9", 420.66, 66.96], ["M9", 463.86, 66.96],
  ["M9", 507.06, 66.96], ["M9", 550.26, 66.96], ["M9", 10.26, 110.16], ["M9", 53.46, 110.16],
  ["M9", 96.66, 110.16], ["M9", 139.86, 110.16], ["M9", 183.06, 110.16], ["M9", 226.26, 110.16],
  ["M9", 269.46, 110.16], ["M9", 312.66, 110.16], ["M9", 355.86, 110.16], ["M9", 399.06, 110.16],
  ["M9", 442.26, 110.16], ["M9", 485.46, 110.16], ["M9", 528.66, 110.16], ["M9", 31.86, 153.36],
  ["M9", 75.06, 153.36], ["M9", 118.26, 153.36], ["M9", 161.46, 153.36], ["M9", 204.66, 153.36],
  ["M9", 247.86, 153.36], ["M9", 291.06, 153.36], ["M9", 334.26, 153.36], ["M9", 377.46, 153.36],
  ["M9", 420.66, 153.36], ["M9", 463.86, 153.36], ["M9", 507.06, 153.36], ["M9", 550.26, 153.36],
  ["M9", 10.26, 196.56], ["M9", 53.46, 196.56], ["M9", 96.66, 196.56], ["M9", 139.86, 196.56],
  ["M9", 183.06, 196.56], ["M9", 226.26, 196.56], ["M9", 269.46, 196.56], ["M9", 312.66, 196.56],
  ["M9", 355.86, 196.56], ["M9", 399.06, 196.56], ["M9", 442.26, 196.56], ["M9", 485.46, 196.56],
  ["M9", 528.66, 196.56], ["M9", 31.86, 239.76], ["M9", 75.06, 239.76], ["M9", 118.26, 239.76],
  ["M9", 161.46, 239.76], ["M9", 204.66, 239.76], ["M9", 247.86, 239.76], ["M9", 291.06, 239.76],
  ["M9", 334.26, 239.76], ["M9", 377.46, 239.76], ["M9", 420.66, 239.76], ["M9", 463.86, 239.76],
  ["M9", 507.06, 239.76], ["M9", 550.26, 239.76],
]
sources.VSS = [
  ["M9", 37.26, 23.76], ["M9", 80.46, 23.76], ["M9", 123.66, 23.76], ["M9", 166.86, 23.76],
  ["M9", 210.06, 23.76], ["M9", 253.26, 23.76], ["M9", 296.46, 23.76], ["M9", 339.66, 23.76],
  ["M9", 382.86, 23.76], ["M9", 426.06, 23.76], ["M9", 469.26, 23.76], ["M9", 512.46, 23.76],
  ["M9", 555.66, 23.76], ["M9", 15.66, 66.96], ["M9", 58.86, 66.96], ["M9", 102.06, 66.96],
  ["M9", 145.26, 66.96], ["M9", 188.46, 66.96], ["M9", 231.66, 66.96], ["M9", 274.86, 66.96],
  ["M9", 318.06, 66.96], ["M9", 361.26, 66.96], ["M9", 404.46, 66.96], ["M9", 447.66, 66.96],
  ["M9", 490.86, 66.96], ["M9", 534.06, 66.96], ["M9", 37.26, 110.16], ["M9", 80.46, 110.16],
  ["M9", 123.66, 110.16], ["M9", 166.86, 110.16], ["M9", 210.06, 110.16], ["M9", 253.26, 110.16],
  ["M9", 296.46, 110.16], ["M9", 339.66, 110.16], ["M9", 382.86, 110.16], ["M9", 426.06, 110.16],
  ["M9", 469.26, 110.16], ["M9", 512.46, 110.16], ["M9", 555.66, 110.16], ["M9", 15.66, 153.36],
  ["M9", 58.86, 153.36], ["M9", 102.06, 153.36], ["M9", 145.26, 153.36], ["M9", 188.46, 153.36],
  ["M9", 231.66, 153.36], ["M9", 274.86, 153.36], ["M9", 318.06, 153.36], ["M9", 361.26, 153.36],
  ["M9", 404.46, 153.36], ["M9", 447.66, 153.36], ["M9", 490.86, 153.36], ["M9", 534.06, 153.36],
  ["M9", 37.26, 196.56], ["M9", 80.46, 196.56], ["M9", 123.66, 196.56], ["M9", 166.86, 196.56],
  ["M9", 210.06, 196.56], ["M9", 253.26, 196.56], ["M9", 296.46, 196.56], ["M9", 339.66, 196.56],
  ["M9", 382.86, 196.56], ["M9", 426.06, 196.56], ["M9", 469.26, 196.56], ["M9", 512.46, 196.56],
  ["M9", 555.66, 196.56], ["M9", 15.66, 239.76], ["M9", 58.86, 239.76], ["M9", 102.06, 239.76],
  ["M9", 145.26, 239.76], ["M9", 188.46, 239.76], ["M9", 231.66, 239.76], ["M9", 274.86, 239.76],
  ["M9", 318.06, 239.76], ["M9", 361.26, 239.76], ["M9", 404.46, 239.76], ["M9", 447.66, 239.76],
  ["M9", 490.86, 239.76], ["M9", 534.06, 239.76],
]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a DLLx1 lockup latch stands wherever a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["stat_data_i[5]", "stat_data_i[6]", "stat_data_i[7]", "stat_data_i[14]", "stat_data_i[15]", "stat_data_i[21]", "stat_data_i[22]", "stat_data_i[23]", "stat_data_i[30]", "stat_data_i[31]", "stat_data_i[37]", "stat_data_i[38]", "stat_data_i[39]", "stat_data_i[46]", "stat_data_i[47]", "stat_data_i[53]", "stat_data_i[54]", "stat_data_i[55]", "stat_data_i[62]", "stat_data_i[63]"]
reason = "status bits 7 to 5 and 15 to 14 of each channel carry nothing that the block reads"

[[allow]]
what = "unread_input"
names = ["reg_wdata_i[21]", "reg_wdata_i[22]", "reg_wdata_i[23]", "reg_wdata_i[24]", "reg_wdata_i[25]", "reg_wdata_i[26]", "reg_wdata_i[27]", "reg_wdata_i[28]", "reg_wdata_i[29]", "reg_wdata_i[30]", "reg_wdata_i[31]"]
reason = "no register has a writable field above bit 20"

[[crossing]]
scheme = "synchroniser"
from = ["g_chan*.u_chan_fifo.wr_gray_q*", "g_chan*.u_chan_fifo.rd_gray_q*", "g_chan*.u_stat_fifo.wr_gray_q*", "g_chan*.u_stat_fifo.rd_gray_q*"]
reason = "Gray-coded write and read pointers of the channel and status FIFOs, one wsq_sync_bit a bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_chan*_live_q"]
reason = "each FIFO side tells the other that it is out of clear through one wsq_sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.reg_request_q", "u_reg_if.ack_q"]
reason = "four-phase request and acknowledge of the register port, the request taken into a reg_clk flop at the port"

[[crossing]]
scheme = "qualified"
from = ["g_chan*.u_chan_fifo.g_word*", "g_chan*.u_stat_fifo.g_word*"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.reg_write_q", "u_reg_if.reg_addr_q", "u_reg_if.reg_wdata_q", "u_reg_if.rdata_q"]
reason = "direction, address and data are taken at the first reg_clk edge of a request and held until the next one, and the core holds the read data until the request drops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_chan_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion at the port, released through a wsq_rst_sync in each domain that uses it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_chan_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the tester drives the resets against scan_clk, and each still reaches only its wsq_rst_sync stages"

# Revision 1.4 is laid out afresh and must drop in where revision 1.3 stands.
[frozen]
start = "$spare/final/wsq.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 1.4 replaces revision 1.3 at the top with the same views, so its ports, pins, pin order and outline stay those of the final database of 1.3"
