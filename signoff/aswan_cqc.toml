# ==============================================================================
# aswan_cqc.toml
# Sign-off configuration of the aswan_cqc level
# ==============================================================================

include  = "signoff/aswan_cqc.limits.toml"
design   = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# layout names the routed result: eco_final after the ECO stage, or final for
# the routed database that the ECO stage reads (-D layout=final).
[vars]
build  = "build"
layout = "eco_final"

[files]
synth = "$build/synth/aswan_cqc.v"
def   = "$build/layout/$layout.def"
gds   = "$build/layout/$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, each with its behavioural model
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The locked limits budget the scan ports in scan_shift only. In func, scan_en
# is 0 and the chains carry no data from outside, so the ports take the budget
# of the other east-edge ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# ------------------------------------------------------------------------------
# Power and IR
# ------------------------------------------------------------------------------

# Feed points are the 16 bumps of one 50 um array from (12.0, 14.0) um, a
# VSS bump, with VDD and VSS alternating along rows and columns. Each 16 um
# pad is fed at five points along 14 um of every M9 strap of its net that it
# covers, those inside the core. The lists are the file bumps.toml that the
# grid stage writes (flow/grid.tcl). Macro power is the specification's 4 mW
# (64x256, 256x64) or 1.5 mW (smaller macros) times the enable duty of the
# busiest instance of each macro in the full-load window, as the power check
# measured it on the routed netlist (make check-power writes these figures).
# The command adds it to the power that each macro's Liberty view gives.
[power]
workload = "test=workload"
sources.VSS = [
  ["M9", 10.438, 7.000],
  ["M9", 10.438, 10.500],
  ["M9", 10.438, 14.000],
  ["M9", 10.438, 17.500],
  ["M9", 10.438, 21.000],
  ["M9", 16.688, 7.000],
  ["M9", 16.688, 10.500],
  ["M9", 16.688, 14.000],
  ["M9", 16.688, 17.500],
  ["M9", 16.688, 21.000],
  ["M9", 10.438, 107.000],
  ["M9", 10.438, 110.500],
  ["M9", 10.438, 114.000],
  ["M9", 10.438, 117.500],
  ["M9", 10.438, 121.000],
  ["M9", 16.688, 107.000],
  ["M9", 16.688, 110.500],
  ["M9", 16.688, 114.000],
  ["M9", 16.688, 117.500],
  ["M9", 16.688, 121.000],
  ["M9", 60.438, 57.000],
  ["M9", 60.438, 60.500],
  ["M9", 60.438, 64.000],
  ["M9", 60.438, 67.500],
  ["M9", 60.438, 71.000],
  ["M9", 66.688, 57.000],
  ["M9", 66.688, 60.500],
  ["M9", 66.688, 64.000],
  ["M9", 66.688, 67.500],
  ["M9", 66.688, 71.000],
  ["M9", 60.438, 157.000],
  ["M9", 60.438, 160.500],
  ["M9", 60.438, 164.000],
  ["M9", 60.438, 167.500],
  ["M9", 60.438, 171.000],
  ["M9", 66.688, 157.000],
  ["M9", 66.688, 160.500],
  ["M9", 66.688, 164.000],
  ["M9", 66.688, 167.500],
  ["M9", 66.688, 171.000],
  ["M9", 110.438, 7.000],
  ["M9", 110.438, 10.500],
  ["M9", 110.438, 14.000],
  ["M9", 110.438, 17.500],
  ["M9", 110.438, 21.000],
  ["M9", 116.688, 7.000],
  ["M9", 116.688, 10.500],
  ["M9", 116.688, 14.000],
  ["M9", 116.688, 17.500],
  ["M9", 116.688, 21.000],
  ["M9", 110.438, 107.000],
  ["M9", 110.438, 110.500],
  ["M9", 110.438, 114.000],
  ["M9", 110.438, 117.500],
  ["M9", 110.438, 121.000],
  ["M9", 116.688, 107.000],
  ["M9", 116.688, 110.500],
  ["M9", 116.688, 114.000],
  ["M9", 116.688, 117.500],
  ["M9", 116.688, 121.000],
  ["M9", 160.438, 57.000],
  ["M9", 160.438, 60.500],
  ["M9", 160.438, 64.000],
  ["M9", 160.438, 67.500],
  ["M9", 160.438, 71.000],
  ["M9", 166.688, 57.000],
  ["M9", 166.688, 60.500],
  ["M9", 166.688, 64.000],
  ["M9", 166.688, 67.500],
  ["M9", 166.688, 71.000],
  ["M9", 160.438, 157.000],
  ["M9", 160.438, 160.500],
  ["M9", 160.438, 164.000],
  ["M9", 160.438, 167.500],
  ["M9", 160.438, 171.000],
  ["M9", 166.688, 157.000],
  ["M9", 166.688, 160.500],
  ["M9", 166.688, 164.000],
  ["M9", 166.688, 167.500],
  ["M9", 166.688, 171.000],
]
sources.VDD = [
  ["M9", 7.312, 57.000],
  ["M9", 7.312, 60.500],
  ["M9", 7.312, 64.000],
  ["M9", 7.312, 67.500],
  ["M9", 7.312, 71.000],
  ["M9", 13.562, 57.000],
  ["M9", 13.562, 60.500],
  ["M9", 13.562, 64.000],
  ["M9", 13.562, 67.500],
  ["M9", 13.562, 71.000],
  ["M9", 7.312, 157.000],
  ["M9", 7.312, 160.500],
  ["M9", 7.312, 164.000],
  ["M9", 7.312, 167.500],
  ["M9", 7.312, 171.000],
  ["M9", 13.562, 157.000],
  ["M9", 13.562, 160.500],
  ["M9", 13.562, 164.000],
  ["M9", 13.562, 167.500],
  ["M9", 13.562, 171.000],
  ["M9", 57.312, 7.000],
  ["M9", 57.312, 10.500],
  ["M9", 57.312, 14.000],
  ["M9", 57.312, 17.500],
  ["M9", 57.312, 21.000],
  ["M9", 63.562, 7.000],
  ["M9", 63.562, 10.500],
  ["M9", 63.562, 14.000],
  ["M9", 63.562, 17.500],
  ["M9", 63.562, 21.000],
  ["M9", 57.312, 107.000],
  ["M9", 57.312, 110.500],
  ["M9", 57.312, 114.000],
  ["M9", 57.312, 117.500],
  ["M9", 57.312, 121.000],
  ["M9", 63.562, 107.000],
  ["M9", 63.562, 110.500],
  ["M9", 63.562, 114.000],
  ["M9", 63.562, 117.500],
  ["M9", 63.562, 121.000],
  ["M9", 107.312, 57.000],
  ["M9", 107.312, 60.500],
  ["M9", 107.312, 64.000],
  ["M9", 107.312, 67.500],
  ["M9", 107.312, 71.000],
  ["M9", 113.562, 57.000],
  ["M9", 113.562, 60.500],
  ["M9", 113.562, 64.000],
  ["M9", 113.562, 67.500],
  ["M9", 113.562, 71.000],
  ["M9", 107.312, 157.000],
  ["M9", 107.312, 160.500],
  ["M9", 107.312, 164.000],
  ["M9", 107.312, 167.500],
  ["M9", 107.312, 171.000],
  ["M9", 113.562, 157.000],
  ["M9", 113.562, 160.500],
  ["M9", 113.562, 164.000],
  ["M9", 113.562, 167.500],
  ["M9", 113.562, 171.000],
  ["M9", 157.312, 7.000],
  ["M9", 157.312, 10.500],
  ["M9", 157.312, 14.000],
  ["M9", 157.312, 17.500],
  ["M9", 157.312, 21.000],
  ["M9", 163.562, 7.000],
  ["M9", 163.562, 10.500],
  ["M9", 163.562, 14.000],
  ["M9", 163.562, 17.500],
  ["M9", 163.562, 21.000],
  ["M9", 157.312, 107.000],
  ["M9", 157.312, 110.500],
  ["M9", 157.312, 114.000],
  ["M9", 157.312, 117.500],
  ["M9", 157.312, 121.000],
  ["M9", 163.562, 107.000],
  ["M9", 163.562, 110.500],
  ["M9", 163.562, 114.000],
  ["M9", 163.562, 117.500],
  ["M9", 163.562, 121.000],
]
macro_mw.fakeram7_64x256     = 1.995
macro_mw.fakeram_256x64      = 4.000
macro_mw.fakeram7_64x28      = 1.500
macro_mw.fakeregfile_128x64  = 1.500
macro_mw.fakeregfile_32x46   = 0.320

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "APB reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_apb.u_presetn_sync.first_stage"]
reason = "both edges of the APB reset reach the core half of the bridge through a plain two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.pready_q", "u_apb.request", "u_gate_apb.u_icg.ENA"]
reason = "the synchronized APB reset asserts asynchronously into the synchronous resets of the pclk flops and the APB unit gate; it is held for at least two pclk cycles, so every flop settles in reset, and its release is synchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge", "u_apb.request"]
reason = "four-phase request and acknowledge levels of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.held_wdata", "u_apb.held_write"]
reason = "address, data and direction are held stable from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.result_rdata", "u_apb.result_error"]
reason = "read data and error are held stable from before the acknowledge rises until the next request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]"]
reason = "no register implements write data bits 29 to 16; CMD takes its command from bits 31 and 30"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as a write error, so only bit 1 decides"
