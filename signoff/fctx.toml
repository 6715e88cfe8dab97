include = "signoff/fctx.limits.toml"
design = "design.json"

[files]
synth = "build/fctx/synth/fctx_top.v"
def = "build/fctx/final/fctx_top.def"
gds = "build/fctx/final/fctx_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fctx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fctx.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fctx.sdc"]

# The tester keeps fclk and lclk running through shift, where they clock the
# clock controllers' own flops. These entries hold them there to the same
# periods and uncertainty as in func and capture.
[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 1.107
uncertainty_ns = [0.008, 0.033]

# EXTRA RUNS
# design.json holds the twelve runs that the bench may list. The run of the
# resets from a random start comes here, and sign-off runs it from a start
# of its own choosing; make bench-random runs it from random register values.
[[extra_bench]]
top = "fctx_tb"
files = ["tb/fctx_ref_pkg.sv", "tb/fctx_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random_reset"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["frst_n", "lrst_n", "mrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by the two flops of fctx_reset_sync"

[[crossing]]
scheme = "other"
from = ["frst_n", "lrst_n", "mrst_n"]
modes = ["shift", "capture"]
reason = "in test mode fctx_reset_sync passes the reset pin straight to its domain, so the pin acts as a tester input whose delay the SDC bounds"

[[crossing]]
scheme = "synchroniser"
from = ["*_xd_q*", "u_frst_sync*sync_out_q*", "u_lrst_sync*sync_out_q*"]
to = ["*sync_meta_q*"]
reason = "Gray pointers, handshake requests and acknowledges, configured levels and the synchronized resets that each queue takes into its other domain, each bit through a two-flop fctx_sync"

[[crossing]]
scheme = "qualified"
from = ["*_xd_q*"]
to = ["*_cdc_q*"]
reason = "boundary-queue entries and handshake address, data and read data, held while the Gray pointer or the synchronized request or acknowledge that enables their capture says they are stable"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the last flop of an fclk or lclk chain to its scan output: the tester strobes scan_out only in shift, after scan_en has risen again and many functional cycles after the capture pulse"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no register holds a bit above 11 (CREDIT_LIMIT is the widest writable field), so these write-data bits are read by nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained after the first global placement; the RTL ties the scan outputs low"

# POWER
[power]
workload = "test=workload"
