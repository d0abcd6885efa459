# hurley_ssbi sign-off configuration shared by the grades and their ECO layouts: the macros, inserted scan ports,
# idle ports, crossings and coverage exclusions, which their RTL, pins and floorplan have in common.
# Each configuration includes this file beside its own locked limits, and names its own design file.

# The kit's models of both macros lack their LEF pins, so the project's own stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains after global placement"

# Ports that the register map leaves idle
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register or table word has bits 31 to 28, and the interface reads them as zero"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register or table word has bits 31 to 28, and the interface ignores them on writes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a sequential transfer is taken as a non-sequential one, so only htrans[1] tells a transfer from an idle cycle"

# Crossings from fab_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave/request$*"]
reason = "the front end's request, which u_cdc_handshake/u_request_sync takes into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave/request_*"]
reason = "direction, target, index and write data, held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control/u_mark_sync/stage*"]
reason = "the front end's core-in-reset mark, which u_cdc_handshake/u_mark_sync takes into core_clk"

# Crossings from core_clk to fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake/acknowledge$*"]
reason = "the core's acknowledge, which u_ahb_slave/u_acknowledge_sync takes into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake/acknowledge_read_data*"]
reason = "read data, held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# Asynchronous reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the engine reset, asserted asynchronously and released by u_core_reset_sync and u_port_reset_sync on core_clk and u_fab_reset_sync on fab_clk"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "twiddle_rom"
text = ["default: word = 24'd0;"]
reason = "no pass forms the exponents that the default serves, since the passes form only e = m (b mod S) 4^s (specification, Transform passes)"

[[coverage.exclude]]
module = "canceller"
text = ["target_real <= difference_real[16] == difference_real[15] ?", "target_imag <= difference_imag[16] == difference_imag[15] ?"]
reason = "the saturation of Z[k] = 4 Y[k] - F[k] is never reached by a bin, because a part of it is at most 31,340 (specification, Number formats); the real part's arm is met only by stale values in cycles with no bin, and both arms of each line go together"
