# Mudgee-ROB sign-off settings of both grades

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["banks/bank[*].macro/macro/addr0", "banks/bank[*].macro/macro/addr1", "banks/bank[*].macro/macro/wmask0",
        "descriptor/macro/macro/addr0", "descriptor/macro/macro/addr1", "descriptor/macro/macro/wmask0"]
reason = "The SRAM view limits these inputs to a 0.04 ns transition, which no cell of the kit meets. The SDC holds them to 0.5 ns, the view's limit for its other inputs."

# Scan chains stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after placement. The RTL leaves scan_in unread and ties scan_out low."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ctrl.playing", "ingress.fifo.read_binary[3]", "ingress.fifo.read_gray", "ingress.fifo.read_request", "ingress.fifo.read_run", "ingress.fifo.write_ack", "ingress.fifo.write_binary[3]", "ingress.fifo.write_gray", "ingress.fifo.write_need", "outfifo.dac_empty", "outfifo.fifo.read_binary[4]", "outfifo.fifo.read_gray", "outfifo.fifo.read_request", "outfifo.fifo.read_run", "outfifo.fifo.write_ack", "outfifo.fifo.write_binary[4]", "outfifo.fifo.write_gray", "outfifo.fifo.write_need", "outfifo.underflow_binary[3]", "outfifo.underflow_gray", "regs.cross_ack", "regs.cross_request"]
reason = "Two-stage synchronizers on the FIFOs' Gray pointers, the flush handshakes, the register port's request and acknowledge, the playing flag and the underflow count, each a single bit or a Gray code that changes one bit at a time."

[[crossing]]
scheme = "reset"
from = ["rst_stor_n"]
to = ["stor_reset.stage"]
modes = ["func"]
reason = "Asserted asynchronously and released through the storage domain's reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["reg_reset.stage"]
modes = ["func"]
reason = "Asserted asynchronously and released through the register port's reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_dac_n"]
to = ["dac_reset.stage"]
modes = ["func"]
reason = "Asserted asynchronously and released through the DAC domain's reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.stage"]
modes = ["func"]
reason = "Asserted asynchronously and released through the core domain's reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_reset.stage[1]"]
to = ["regs.core_running_sync.stage"]
modes = ["func"]
reason = "The core reset clears the register side's view of it at once, so no acknowledge that the reset cut off is taken, and is released on clk_reg through that flag's own synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dac_n", "rst_reg_n", "rst_stor_n"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, so each reset port reaches its domain's flops directly, and rst_core_n also reaches the register side's synchronizer of the core reset. The tester holds every reset high while it shifts."

[[crossing]]
scheme = "qualified"
from = ["regs.command_address", "regs.command_wdata", "regs.command_write"]
reason = "The register command is loaded on the clk_reg edge that raises the request and is held until the acknowledge returns. The core takes it one cycle after the request leaves its two-stage synchronizer, and the SDC bounds it to two clk_core periods less skew and uncertainty."

[[crossing]]
scheme = "qualified"
from = ["regs.core_rdata"]
to = ["regs.reg_rdata"]
reason = "The core loads its read data on the edge that raises the acknowledge and holds it until the next request. clk_reg takes it one cycle after the acknowledge leaves its two-stage synchronizer, and the SDC bounds it to two clk_reg periods less skew and uncertainty."

[[crossing]]
scheme = "qualified"
from = ["outfifo.fifo.storage"]
reason = "Output FIFO words, read on clk_dac only at entries that the synchronized Gray write pointer shows written, one cycle after the pointer leaves its two-stage synchronizer. The SDC bounds them to two clk_dac periods less skew and uncertainty."

[[crossing]]
scheme = "qualified"
from = ["ingress.fifo.storage"]
reason = "Ingress FIFO words, read on clk_core only at entries that the synchronized Gray write pointer shows written, one cycle after the pointer leaves its two-stage synchronizer. The SDC bounds them to two clk_core periods less skew and uncertainty."
