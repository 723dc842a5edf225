include = ["signoff/ccu_top.limits.toml", "signoff/ccu_top.sources.toml"]
design = "designs/ccu_top.json"

[files]
synth = "build/ccu_top/synth.v"
odb = "build/ccu_top/final.odb"
gds = "build/ccu_top/final.gds"

# DECKS
# The flow's deck drops nearly every marker of the M1 to M3 rules on gaps at
# short edges (tip to side and tip to tip, S.2 to S.5); this deck measures
# them (items own/short_edges/RULE).
[decks]
own = ["signoff/decks/short_edges.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "ccu_bank"
lef = "build/ccu_bank/views/ccu_bank.lef"
gds = "build/ccu_bank/final.gds"
lib = { slow = "build/ccu_bank/views_final/ccu_bank_ss.lib", typical = "build/ccu_bank/views_final/ccu_bank_tt.lib", fast = "build/ccu_bank/views_final/ccu_bank_ff.lib" }
report = "build/signoff/ccu_bank/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both resets are asynchronous. Each enters two-flop synchronizers, and rst_n also clears the synchronizer that gates the AXI valids."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_sync_reg", "u_reset.apb_sync_reg"]
reason = "The synchronized reset of each domain is synchronized again into the other domain, where it clears that half of the register bridge."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_reg", "u_apb_bridge.acknowledge_reg"]
reason = "Request and acknowledge levels of the register bridge handshake."

[[crossing]]
scheme = "qualified"
from = ["reg_addr[*]_reg", "reg_write_reg", "reg_wdata[*]_reg", "u_regs.cmd_clean_reg", "u_regs.cmd_invalidate_reg"]
reason = "The pclk half loads the access only when a request starts, has no reset on it, and holds it until the acknowledge returns. The clk half reads it only while the synchronized request is high."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_hold[*]_reg", "u_apb_bridge.error_hold_reg"]
reason = "The clk half loads read data and error only when it serves a request and has no reset on them, so they hold through either reset until the request falls. The pclk half takes them once the synchronized acknowledge is high and lowers the request only after that or once it has seen a reset."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the three chains of the top stitched after placement. The RTL declares the scan ports and ties the scan_out bits of the top low."

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["m_axi_wstrb", "m_axi_wlast"]
reason = "Every write is one whole 64-bit record in a single beat, so the strobes are all ones and every beat is the last."

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]"]
reason = "Records are 8-byte aligned, so the low three address bits are zero."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words and the byte offset is ignored."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a writable bit above bit 12, the top bit of TABLE_BASE."
