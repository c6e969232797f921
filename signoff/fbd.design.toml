[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis, and the test-mode clock mux and clock-gate test enables stay off in function"

[[allow]]
what = "constant_output"
names = ["reg_rdata[8]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the registers are 8 bits wide, and the register map reads bits 31:8 as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map ignores bits 31:8 of every write"

[[crossing]]
scheme = "synchroniser"
from = ["burst_buffer.core_busy", "reg_port.clear_ack", "reg_port.clear_request", "reg_port.ctrl_register", "reg_port.flags"]
reason = "every bit has its own two-flop synchronizer; CTRL is applied after two equal samples, BUSY and the flags are levels, and the clear request and acknowledge form a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["reg_port.clear_mask"]
to = ["reg_port.flags"]
reason = "the mask is held from the write until the acknowledge returns, and the core applies it only on the synchronized clear request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reg_port.core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset enters only its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_port.reg_reset_sync.first_stage"]
modes = ["func"]
reason = "the register reset enters only its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are scan flops in a chain clocked by clk, and the resets are held inactive by the tester"

[[crossing]]
scheme = "other"
from = ["reg_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out[8] ends chain 8 in the register domain and is read only in shift, where that domain runs from clk"
