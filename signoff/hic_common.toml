# Sign-off settings that the block and its metal ECOs share
# The kit decks and extraction on a 4.7 mm2 die can take longer than the default time-outs allow.
patience = 3

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The APB data bus is 32 bits wide, and no register field lies above bit 23.
[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]",
  "apb_wdata[30]", "apb_wdata[31]"]
reason = "the APB write data bus is 32 bits wide by the interface, and no register field lies above bit 23"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hic_shift.sdc"]

# APB handshake, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["*request"]
reason = "four-phase request level of the APB handshake, taken by a two-flop synchronizer in the register file"

[[crossing]]
scheme = "qualified"
from = ["*request_write", "*request_address", "*request_wdata"]
reason = "held by the APB slave from the rise of the request until it has seen the acknowledge, and used on clk only in the cycles that follow the synchronized request"

# APB handshake, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge"]
reason = "four-phase acknowledge level of the APB handshake, taken by a two-flop synchronizer in the APB slave"

[[crossing]]
scheme = "qualified"
from = ["*response_rdata", "*response_error"]
reason = "held by the register file while the acknowledge is high, and loaded on pclk only when the synchronized acknowledge has risen"

# The register file's copy of the core reset is taken from the clk reset synchronizer, so it stays in its own
# domain and needs no entry.

# presetn into clk, ahead of the reset entries that would otherwise take it
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
reason = "two-flop copy of presetn in clk that clears the register file's half of the handshake synchronously"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset, asserted asynchronously and released through its two-flop synchronizer on pclk"

# scan chains and their ports are added at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the flow after floorplanning; functional mode holds scan_en and test_mode low"

# Scan ports have no budget in the specification's limits. They are timed at 40% of their clock outside the
# block, in functional mode against the core clock and in shift mode against the 40 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
