[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func_f1"
sdc = ["constraints/func_f1.sdc"]

[[mode]]
name = "func_f2"
sdc = ["constraints/func_f2.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low and leaves scan_in unread, and operation holds test_mode and scan_en low"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_calib.obs_req_reg", "u_obs.ack_orx_reg"]
reason = "update capture request into orx_clk and its acknowledge back into core_clk, a four-phase handshake through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_clk_sel_reg"]
reason = "clock select from its core_clk register into the synchronizers of both source domains of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.f1_release_reg", "u_clock.f2_ack_reg", "u_clock.u_rst_f2.reset_q*"]
reason = "clock mux handshake between the clk_f1 and clk_f2 sides, and the clk_f2 side's reset seen from the clk_f1 side"

[[crossing]]
scheme = "qualified"
from = ["u_obs.invalid_reg"]
to = ["u_calib.obs_invalid_q_reg"]
reason = "the capture's invalid flag is held from the end of the capture and sampled in core_clk only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_orx_n"]
reason = "asynchronous reset pins, each into reset synchronizers of two asynchronous and two plain stages in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["u_axi.*", "u_regs.*"]
to = ["u_regs.*", "u_axi.*"]
reason = "not a crossing: aclk is core_clk divided by two on the block, and the paths between the register file and the bus slave are timed as synchronous paths in every mode. The search attributes the aclk registers to the source pin because the divider stands behind the clock mux."

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root, each open while its launching clock is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of every response is 0 (interface, section Register map)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb"]
reason = "registers are word-aligned, no register field lies above bit 17, and every write is a whole-word write with the strobes ignored (interface, section Register map)"
