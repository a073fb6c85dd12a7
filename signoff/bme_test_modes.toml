# Test-mode entries of the tape-out line's configurations (spare bases and metal revision 2 of both grades)

# The scan ports keep their functional budget at speed, like every other port.
[[timing.port]]
name = "scan_*"
modes = ["atspeed"]
input_pct = [0, 40]
output_pct = [0, 40]

# Resets in the capture modes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["capture"]
reason = "in stuck-at capture the synchronizers are bypassed and the tester sets both resets from their pins in shift cycles only, 40% into a cycle, and holds them through capture; each pin is bounded to the 6 ns left before the capture pulse"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["atspeed"]
reason = "at speed the synchronizers are bypassed and the tester holds both resets from their pins through launch and capture; each keeps its functional bound of one period of its own clock"
