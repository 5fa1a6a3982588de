# Shortwing-PXA top level
include = "signoff/shortwing_pxa.limits.toml"
design = "designs/shortwing_pxa.json"
# 261,000 cells flat: every tool's time-out is stretched
patience = 4

# The slice's views; an early run can point at an abstract of its latest database with -D slice_views=...
# The top's layout is the flow's final database; a run on an ECO variant names its folder with -D top_results=...
[vars]
slice_views = "build/pxa_slice/results/asap7/pxa_slice/base"
top_results = "build/shortwing_pxa/results/asap7/shortwing_pxa/base"

[files]
synth = "build/shortwing_pxa/results/asap7/shortwing_pxa/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/shortwing_pxa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shortwing_pxa_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/shortwing_pxa_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/shortwing_pxa_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/shortwing_pxa_tap.sdc"]

# Macros
[[macro]]
name = "pxa_slice"
lef = "$slice_views/pxa_slice.lef"
gds = "build/pxa_slice/results/asap7/pxa_slice/base/6_final.gds"
lib = { slow = "$slice_views/pxa_slice_slow.lib", typical = "$slice_views/pxa_slice_typ.lib", fast = "$slice_views/pxa_slice_fast.lib" }
# The slice's own whole run, as make signoff writes it
report = "build/signoff_runs/pxa_slice/report.json"

# The kit's model ORs writes into the array, so simulation uses one with true writes.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, "pxa_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement: the RTL ties scan_out low and sends scan_in straight to the slices, whose scan inputs the stitch then feeds from the end of the top's segment ahead of each; with scan_en at 0 the slices' own scan enables are low, so their scan inputs are not read"

# Lockup latches of the chains, each open on the low phase of the flop before it: one where a chain passes
# from reg_clk to core_clk, and one ahead of each slice chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, which keep a bit for half a cycle where a chain crosses a clock or enters a slice"

# Registers are 32 bits wide and word aligned
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address and the interface ignores its bits 1:0"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync/*"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of core_clk, which alone it reaches"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync/*"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of reg_clk, which alone it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync/rst_out_n*"]
to = ["u_reg_port/u_core_ready_sync/*"]
reason = "the core's synchronized reset into the register port through a two-flop synchronizer, so its fall reaches the port's handshake flops on a reg_clk edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP flops directly; trst_n is released with TMS high, so the controller stays in Test-Logic-Reset and no TAP flop changes on the release"

# Scan
# Two top segments end on reg_clk flops, so their lockup latch runs on reg_clk and hands the bit to the slice
# chain on core_clk.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "scan shift path only: the slice's scan flops take scan_in only while scan_en is 1, and shift mode times the latch to the slice as one tester clock"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/access_request*"]
reason = "four-phase request into the core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/access_write*", "u_reg_port/access_addr*", "u_reg_port/access_wdata*"]
reason = "held from the request's rise until done returns, and captured only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr/access_done*"]
reason = "four-phase done back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr/access_rdata*"]
reason = "held while done is high, and captured only on the synchronized done"

# MBIST through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_start*", "u_tap/tap_ready*"]
reason = "MBIST start bit and the TAP-out-of-reset flag into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist/running*", "u_mbist/done*", "u_mbist/fail*"]
reason = "MBIST status into the TAP; the fail flags are settled before done rises"

# Bumps, 50 um apart from 25 um in at the lower left, VDD and VSS alternating, each a 16 um pad fed every 2 um
# along the straps under it; written by flow/top/bumps.py (make top-bumps)
[power]
sources.VDD = [["M9", 17.5, 17.0], ["M9", 17.5, 19.0], ["M9", 17.5, 21.0], ["M9", 17.5, 23.0], ["M9", 17.5, 25.0], ["M9", 17.5, 27.0], ["M9", 17.5, 29.0], ["M9", 17.5, 31.0], ["M9", 17.5, 33.0], ["M9", 17.5, 117.0], ["M9", 17.5, 119.0], ["M9", 17.5, 121.0], ["M9", 17.5, 123.0], ["M9", 17.5, 125.0], ["M9", 17.5, 127.0], ["M9", 17.5, 129.0], ["M9", 17.5, 131.0], ["M9", 17.5, 133.0], ["M9", 17.5, 217.0], ["M9", 17.5, 219.0], ["M9", 17.5, 221.0], ["M9", 17.5, 223.0], ["M9", 17.5, 225.0], ["M9", 17.5, 227.0], ["M9", 17.5, 229.0], ["M9", 17.5, 231.0], ["M9", 17.5, 233.0], ["M9", 27.5, 17.0], ["M9", 27.5, 19.0], ["M9", 27.5, 21.0], ["M9", 27.5, 23.0], ["M9", 27.5, 25.0], ["M9", 27.5, 27.0], ["M9", 27.5, 29.0], ["M9", 27.5, 31.0], ["M9", 27.5, 33.0], ["M9", 27.5, 117.0], ["M9", 27.5, 119.0], ["M9", 27.5, 121.0], ["M9", 27.5, 123.0], ["M9", 27.5, 125.0], ["M9", 27.5, 127.0], ["M9", 27.5, 129.0], ["M9", 27.5, 131.0], ["M9", 27.5, 133.0], ["M9", 27.5, 217.0], ["M9", 27.5, 219.0], ["M9", 27.5, 221.0], ["M9", 27.5, 223.0], ["M9", 27.5, 225.0], ["M9", 27.5, 227.0], ["M9", 27.5, 229.0], ["M9", 27.5, 231.0], ["M9", 27.5, 233.0], ["M9", 67.5, 67.0], ["M9", 67.5, 69.0], ["M9", 67.5, 71.0], ["M9", 67.5, 73.0], ["M9", 67.5, 75.0], ["M9", 67.5, 77.0], ["M9", 67.5, 79.0], ["M9", 67.5, 81.0], ["M9", 67.5, 83.0], ["M9", 67.5, 167.0], ["M9", 67.5, 169.0], ["M9", 67.5, 171.0], ["M9", 67.5, 173.0], ["M9", 67.5, 175.0], ["M9", 67.5, 177.0], ["M9", 67.5, 179.0], ["M9", 67.5, 181.0], ["M9", 67.5, 183.0], ["M9", 67.5, 267.0], ["M9", 67.5, 269.0], ["M9", 67.5, 271.0], ["M9", 67.5, 273.0], ["M9", 67.5, 275.0], ["M9", 67.5, 277.0], ["M9", 67.5, 279.0], ["M9", 67.5, 281.0], ["M9", 67.5, 283.0], ["M9", 77.5, 67.0], ["M9", 77.5, 69.0], ["M9", 77.5, 71.0], ["M9", 77.5, 73.0], ["M9", 77.5, 75.0], ["M9", 77.5, 77.0], ["M9", 77.5, 79.0], ["M9", 77.5, 81.0], ["M9", 77.5, 83.0], ["M9", 77.5, 167.0], ["M9", 77.5, 169.0], ["M9", 77.5, 171.0], ["M9", 77.5, 173.0], ["M9", 77.5, 175.0], ["M9", 77.5, 177.0], ["M9", 77.5, 179.0], ["M9", 77.5, 181.0], ["M9", 77.5, 183.0], ["M9", 77.5, 267.0], ["M9", 77.5, 269.0], ["M9", 77.5, 271.0], ["M9", 77.5, 273.0], ["M9", 77.5, 275.0], ["M9", 77.5, 277.0], ["M9", 77.5, 279.0], ["M9", 77.5, 281.0], ["M9", 77.5, 283.0], ["M9", 117.5, 17.0], ["M9", 117.5, 19.0], ["M9", 117.5, 21.0], ["M9", 117.5, 23.0], ["M9", 117.5, 25.0], ["M9", 117.5, 27.0], ["M9", 117.5, 29.0], ["M9", 117.5, 31.0], ["M9", 117.5, 33.0], ["M9", 117.5, 117.0], ["M9", 117.5, 119.0], ["M9", 117.5, 121.0], ["M9", 117.5, 123.0], ["M9", 117.5, 125.0], ["M9", 117.5, 127.0], ["M9", 117.5, 129.0], ["M9", 117.5, 131.0], ["M9", 117.5, 133.0], ["M9", 117.5, 217.0], ["M9", 117.5, 219.0], ["M9", 117.5, 221.0], ["M9", 117.5, 223.0], ["M9", 117.5, 225.0], ["M9", 117.5, 227.0], ["M9", 117.5, 229.0], ["M9", 117.5, 231.0], ["M9", 117.5, 233.0], ["M9", 127.5, 17.0], ["M9", 127.5, 19.0], ["M9", 127.5, 21.0], ["M9", 127.5, 23.0], ["M9", 127.5, 25.0], ["M9", 127.5, 27.0], ["M9", 127.5, 29.0], ["M9", 127.5, 31.0], ["M9", 127.5, 33.0], ["M9", 127.5, 117.0], ["M9", 127.5, 119.0], ["M9", 127.5, 121.0], ["M9", 127.5, 123.0], ["M9", 127.5, 125.0], ["M9", 127.5, 127.0], ["M9", 127.5, 129.0], ["M9", 127.5, 131.0], ["M9", 127.5, 133.0], ["M9", 127.5, 217.0], ["M9", 127.5, 219.0], ["M9", 127.5, 221.0], ["M9", 127.5, 223.0], ["M9", 127.5, 225.0], ["M9", 127.5, 227.0], ["M9", 127.5, 229.0], ["M9", 127.5, 231.0], ["M9", 127.5, 233.0], ["M9", 167.5, 67.0], ["M9", 167.5, 69.0], ["M9", 167.5, 71.0], ["M9", 167.5, 73.0], ["M9", 167.5, 75.0], ["M9", 167.5, 77.0], ["M9", 167.5, 79.0], ["M9", 167.5, 81.0], ["M9", 167.5, 83.0], ["M9", 167.5, 167.0], ["M9", 167.5, 169.0], ["M9", 167.5, 171.0], ["M9", 167.5, 173.0], ["M9", 167.5, 175.0], ["M9", 167.5, 177.0], ["M9", 167.5, 179.0], ["M9", 167.5, 181.0], ["M9", 167.5, 183.0], ["M9", 167.5, 267.0], ["M9", 167.5, 269.0], ["M9", 167.5, 271.0], ["M9", 167.5, 273.0], ["M9", 167.5, 275.0], ["M9", 167.5, 277.0], ["M9", 167.5, 279.0], ["M9", 167.5, 281.0], ["M9", 167.5, 283.0], ["M9", 177.5, 67.0], ["M9", 177.5, 69.0], ["M9", 177.5, 71.0], ["M9", 177.5, 73.0], ["M9", 177.5, 75.0], ["M9", 177.5, 77.0], ["M9", 177.5, 79.0], ["M9", 177.5, 81.0], ["M9", 177.5, 83.0], ["M9", 177.5, 167.0], ["M9", 177.5, 169.0], ["M9", 177.5, 171.0], ["M9", 177.5, 173.0], ["M9", 177.5, 175.0], ["M9", 177.5, 177.0], ["M9", 177.5, 179.0], ["M9", 177.5, 181.0], ["M9", 177.5, 183.0], ["M9", 177.5, 267.0], ["M9", 177.5, 269.0], ["M9", 177.5, 271.0], ["M9", 177.5, 273.0], ["M9", 177.5, 275.0], ["M9", 177.5, 277.0], ["M9", 177.5, 279.0], ["M9", 177.5, 281.0], ["M9", 177.5, 283.0], ["M9", 217.5, 17.0], ["M9", 217.5, 19.0], ["M9", 217.5, 21.0], ["M9", 217.5, 23.0], ["M9", 217.5, 25.0], ["M9", 217.5, 27.0], ["M9", 217.5, 29.0], ["M9", 217.5, 31.0], ["M9", 217.5, 33.0], ["M9", 217.5, 117.0], ["M9", 217.5, 119.0], ["M9", 217.5, 121.0], ["M9", 217.5, 123.0], ["M9", 217.5, 125.0], ["M9", 217.5, 127.0], ["M9", 217.5, 129.0], ["M9", 217.5, 131.0], ["M9", 217.5, 133.0], ["M9", 217.5, 217.0], ["M9", 217.5, 219.0], ["M9", 217.5, 221.0], ["M9", 217.5, 223.0], ["M9", 217.5, 225.0], ["M9", 217.5, 227.0], ["M9", 217.5, 229.0], ["M9", 217.5, 231.0], ["M9", 217.5, 233.0], ["M9", 227.5, 17.0], ["M9", 227.5, 19.0], ["M9", 227.5, 21.0], ["M9", 227.5, 23.0], ["M9", 227.5, 25.0], ["M9", 227.5, 27.0], ["M9", 227.5, 29.0], ["M9", 227.5, 31.0], ["M9", 227.5, 33.0], ["M9", 227.5, 117.0], ["M9", 227.5, 119.0], ["M9", 227.5, 121.0], ["M9", 227.5, 123.0], ["M9", 227.5, 125.0], ["M9", 227.5, 127.0], ["M9", 227.5, 129.0], ["M9", 227.5, 131.0], ["M9", 227.5, 133.0], ["M9", 227.5, 217.0], ["M9", 227.5, 219.0], ["M9", 227.5, 221.0], ["M9", 227.5, 223.0], ["M9", 227.5, 225.0], ["M9", 227.5, 227.0], ["M9", 227.5, 229.0], ["M9", 227.5, 231.0], ["M9", 227.5, 233.0], ["M9", 267.5, 67.0], ["M9", 267.5, 69.0], ["M9", 267.5, 71.0], ["M9", 267.5, 73.0], ["M9", 267.5, 75.0], ["M9", 267.5, 77.0], ["M9", 267.5, 79.0], ["M9", 267.5, 81.0], ["M9", 267.5, 83.0], ["M9", 267.5, 167.0], ["M9", 267.5, 169.0], ["M9", 267.5, 171.0], ["M9", 267.5, 173.0], ["M9", 267.5, 175.0], ["M9", 267.5, 177.0], ["M9", 267.5, 179.0], ["M9", 267.5, 181.0], ["M9", 267.5, 183.0], ["M9", 267.5, 267.0], ["M9", 267.5, 269.0], ["M9", 267.5, 271.0], ["M9", 267.5, 273.0], ["M9", 267.5, 275.0], ["M9", 267.5, 277.0], ["M9", 267.5, 279.0], ["M9", 267.5, 281.0], ["M9", 267.5, 283.0], ["M9", 277.5, 67.0], ["M9", 277.5, 69.0], ["M9", 277.5, 71.0], ["M9", 277.5, 73.0], ["M9", 277.5, 75.0], ["M9", 277.5, 77.0], ["M9", 277.5, 79.0], ["M9", 277.5, 81.0], ["M9", 277.5, 83.0], ["M9", 277.5, 167.0], ["M9", 277.5, 169.0], ["M9", 277.5, 171.0], ["M9", 277.5, 173.0], ["M9", 277.5, 175.0], ["M9", 277.5, 177.0], ["M9", 277.5, 179.0], ["M9", 277.5, 181.0], ["M9", 277.5, 183.0], ["M9", 277.5, 267.0], ["M9", 277.5, 269.0], ["M9", 277.5, 271.0], ["M9", 277.5, 273.0], ["M9", 277.5, 275.0], ["M9", 277.5, 277.0], ["M9", 277.5, 279.0], ["M9", 277.5, 281.0], ["M9", 277.5, 283.0]]
sources.VSS = [["M9", 22.5, 67.0], ["M9", 22.5, 69.0], ["M9", 22.5, 71.0], ["M9", 22.5, 73.0], ["M9", 22.5, 75.0], ["M9", 22.5, 77.0], ["M9", 22.5, 79.0], ["M9", 22.5, 81.0], ["M9", 22.5, 83.0], ["M9", 22.5, 167.0], ["M9", 22.5, 169.0], ["M9", 22.5, 171.0], ["M9", 22.5, 173.0], ["M9", 22.5, 175.0], ["M9", 22.5, 177.0], ["M9", 22.5, 179.0], ["M9", 22.5, 181.0], ["M9", 22.5, 183.0], ["M9", 22.5, 267.0], ["M9", 22.5, 269.0], ["M9", 22.5, 271.0], ["M9", 22.5, 273.0], ["M9", 22.5, 275.0], ["M9", 22.5, 277.0], ["M9", 22.5, 279.0], ["M9", 22.5, 281.0], ["M9", 22.5, 283.0], ["M9", 32.5, 67.0], ["M9", 32.5, 69.0], ["M9", 32.5, 71.0], ["M9", 32.5, 73.0], ["M9", 32.5, 75.0], ["M9", 32.5, 77.0], ["M9", 32.5, 79.0], ["M9", 32.5, 81.0], ["M9", 32.5, 83.0], ["M9", 32.5, 167.0], ["M9", 32.5, 169.0], ["M9", 32.5, 171.0], ["M9", 32.5, 173.0], ["M9", 32.5, 175.0], ["M9", 32.5, 177.0], ["M9", 32.5, 179.0], ["M9", 32.5, 181.0], ["M9", 32.5, 183.0], ["M9", 32.5, 267.0], ["M9", 32.5, 269.0], ["M9", 32.5, 271.0], ["M9", 32.5, 273.0], ["M9", 32.5, 275.0], ["M9", 32.5, 277.0], ["M9", 32.5, 279.0], ["M9", 32.5, 281.0], ["M9", 32.5, 283.0], ["M9", 72.5, 17.0], ["M9", 72.5, 19.0], ["M9", 72.5, 21.0], ["M9", 72.5, 23.0], ["M9", 72.5, 25.0], ["M9", 72.5, 27.0], ["M9", 72.5, 29.0], ["M9", 72.5, 31.0], ["M9", 72.5, 33.0], ["M9", 72.5, 117.0], ["M9", 72.5, 119.0], ["M9", 72.5, 121.0], ["M9", 72.5, 123.0], ["M9", 72.5, 125.0], ["M9", 72.5, 127.0], ["M9", 72.5, 129.0], ["M9", 72.5, 131.0], ["M9", 72.5, 133.0], ["M9", 72.5, 217.0], ["M9", 72.5, 219.0], ["M9", 72.5, 221.0], ["M9", 72.5, 223.0], ["M9", 72.5, 225.0], ["M9", 72.5, 227.0], ["M9", 72.5, 229.0], ["M9", 72.5, 231.0], ["M9", 72.5, 233.0], ["M9", 82.5, 17.0], ["M9", 82.5, 19.0], ["M9", 82.5, 21.0], ["M9", 82.5, 23.0], ["M9", 82.5, 25.0], ["M9", 82.5, 27.0], ["M9", 82.5, 29.0], ["M9", 82.5, 31.0], ["M9", 82.5, 33.0], ["M9", 82.5, 117.0], ["M9", 82.5, 119.0], ["M9", 82.5, 121.0], ["M9", 82.5, 123.0], ["M9", 82.5, 125.0], ["M9", 82.5, 127.0], ["M9", 82.5, 129.0], ["M9", 82.5, 131.0], ["M9", 82.5, 133.0], ["M9", 82.5, 217.0], ["M9", 82.5, 219.0], ["M9", 82.5, 221.0], ["M9", 82.5, 223.0], ["M9", 82.5, 225.0], ["M9", 82.5, 227.0], ["M9", 82.5, 229.0], ["M9", 82.5, 231.0], ["M9", 82.5, 233.0], ["M9", 122.5, 67.0], ["M9", 122.5, 69.0], ["M9", 122.5, 71.0], ["M9", 122.5, 73.0], ["M9", 122.5, 75.0], ["M9", 122.5, 77.0], ["M9", 122.5, 79.0], ["M9", 122.5, 81.0], ["M9", 122.5, 83.0], ["M9", 122.5, 167.0], ["M9", 122.5, 169.0], ["M9", 122.5, 171.0], ["M9", 122.5, 173.0], ["M9", 122.5, 175.0], ["M9", 122.5, 177.0], ["M9", 122.5, 179.0], ["M9", 122.5, 181.0], ["M9", 122.5, 183.0], ["M9", 122.5, 267.0], ["M9", 122.5, 269.0], ["M9", 122.5, 271.0], ["M9", 122.5, 273.0], ["M9", 122.5, 275.0], ["M9", 122.5, 277.0], ["M9", 122.5, 279.0], ["M9", 122.5, 281.0], ["M9", 122.5, 283.0], ["M9", 132.5, 67.0], ["M9", 132.5, 69.0], ["M9", 132.5, 71.0], ["M9", 132.5, 73.0], ["M9", 132.5, 75.0], ["M9", 132.5, 77.0], ["M9", 132.5, 79.0], ["M9", 132.5, 81.0], ["M9", 132.5, 83.0], ["M9", 132.5, 167.0], ["M9", 132.5, 169.0], ["M9", 132.5, 171.0], ["M9", 132.5, 173.0], ["M9", 132.5, 175.0], ["M9", 132.5, 177.0], ["M9", 132.5, 179.0], ["M9", 132.5, 181.0], ["M9", 132.5, 183.0], ["M9", 132.5, 267.0], ["M9", 132.5, 269.0], ["M9", 132.5, 271.0], ["M9", 132.5, 273.0], ["M9", 132.5, 275.0], ["M9", 132.5, 277.0], ["M9", 132.5, 279.0], ["M9", 132.5, 281.0], ["M9", 132.5, 283.0], ["M9", 172.5, 17.0], ["M9", 172.5, 19.0], ["M9", 172.5, 21.0], ["M9", 172.5, 23.0], ["M9", 172.5, 25.0], ["M9", 172.5, 27.0], ["M9", 172.5, 29.0], ["M9", 172.5, 31.0], ["M9", 172.5, 33.0], ["M9", 172.5, 117.0], ["M9", 172.5, 119.0], ["M9", 172.5, 121.0], ["M9", 172.5, 123.0], ["M9", 172.5, 125.0], ["M9", 172.5, 127.0], ["M9", 172.5, 129.0], ["M9", 172.5, 131.0], ["M9", 172.5, 133.0], ["M9", 172.5, 217.0], ["M9", 172.5, 219.0], ["M9", 172.5, 221.0], ["M9", 172.5, 223.0], ["M9", 172.5, 225.0], ["M9", 172.5, 227.0], ["M9", 172.5, 229.0], ["M9", 172.5, 231.0], ["M9", 172.5, 233.0], ["M9", 182.5, 17.0], ["M9", 182.5, 19.0], ["M9", 182.5, 21.0], ["M9", 182.5, 23.0], ["M9", 182.5, 25.0], ["M9", 182.5, 27.0], ["M9", 182.5, 29.0], ["M9", 182.5, 31.0], ["M9", 182.5, 33.0], ["M9", 182.5, 117.0], ["M9", 182.5, 119.0], ["M9", 182.5, 121.0], ["M9", 182.5, 123.0], ["M9", 182.5, 125.0], ["M9", 182.5, 127.0], ["M9", 182.5, 129.0], ["M9", 182.5, 131.0], ["M9", 182.5, 133.0], ["M9", 182.5, 217.0], ["M9", 182.5, 219.0], ["M9", 182.5, 221.0], ["M9", 182.5, 223.0], ["M9", 182.5, 225.0], ["M9", 182.5, 227.0], ["M9", 182.5, 229.0], ["M9", 182.5, 231.0], ["M9", 182.5, 233.0], ["M9", 222.5, 67.0], ["M9", 222.5, 69.0], ["M9", 222.5, 71.0], ["M9", 222.5, 73.0], ["M9", 222.5, 75.0], ["M9", 222.5, 77.0], ["M9", 222.5, 79.0], ["M9", 222.5, 81.0], ["M9", 222.5, 83.0], ["M9", 222.5, 167.0], ["M9", 222.5, 169.0], ["M9", 222.5, 171.0], ["M9", 222.5, 173.0], ["M9", 222.5, 175.0], ["M9", 222.5, 177.0], ["M9", 222.5, 179.0], ["M9", 222.5, 181.0], ["M9", 222.5, 183.0], ["M9", 222.5, 267.0], ["M9", 222.5, 269.0], ["M9", 222.5, 271.0], ["M9", 222.5, 273.0], ["M9", 222.5, 275.0], ["M9", 222.5, 277.0], ["M9", 222.5, 279.0], ["M9", 222.5, 281.0], ["M9", 222.5, 283.0], ["M9", 232.5, 67.0], ["M9", 232.5, 69.0], ["M9", 232.5, 71.0], ["M9", 232.5, 73.0], ["M9", 232.5, 75.0], ["M9", 232.5, 77.0], ["M9", 232.5, 79.0], ["M9", 232.5, 81.0], ["M9", 232.5, 83.0], ["M9", 232.5, 167.0], ["M9", 232.5, 169.0], ["M9", 232.5, 171.0], ["M9", 232.5, 173.0], ["M9", 232.5, 175.0], ["M9", 232.5, 177.0], ["M9", 232.5, 179.0], ["M9", 232.5, 181.0], ["M9", 232.5, 183.0], ["M9", 232.5, 267.0], ["M9", 232.5, 269.0], ["M9", 232.5, 271.0], ["M9", 232.5, 273.0], ["M9", 232.5, 275.0], ["M9", 232.5, 277.0], ["M9", 232.5, 279.0], ["M9", 232.5, 281.0], ["M9", 232.5, 283.0], ["M9", 272.5, 17.0], ["M9", 272.5, 19.0], ["M9", 272.5, 21.0], ["M9", 272.5, 23.0], ["M9", 272.5, 25.0], ["M9", 272.5, 27.0], ["M9", 272.5, 29.0], ["M9", 272.5, 31.0], ["M9", 272.5, 33.0], ["M9", 272.5, 117.0], ["M9", 272.5, 119.0], ["M9", 272.5, 121.0], ["M9", 272.5, 123.0], ["M9", 272.5, 125.0], ["M9", 272.5, 127.0], ["M9", 272.5, 129.0], ["M9", 272.5, 131.0], ["M9", 272.5, 133.0], ["M9", 272.5, 217.0], ["M9", 272.5, 219.0], ["M9", 272.5, 221.0], ["M9", 272.5, 223.0], ["M9", 272.5, 225.0], ["M9", 272.5, 227.0], ["M9", 272.5, 229.0], ["M9", 272.5, 231.0], ["M9", 272.5, 233.0], ["M9", 282.5, 17.0], ["M9", 282.5, 19.0], ["M9", 282.5, 21.0], ["M9", 282.5, 23.0], ["M9", 282.5, 25.0], ["M9", 282.5, 27.0], ["M9", 282.5, 29.0], ["M9", 282.5, 31.0], ["M9", 282.5, 33.0], ["M9", 282.5, 117.0], ["M9", 282.5, 119.0], ["M9", 282.5, 121.0], ["M9", 282.5, 123.0], ["M9", 282.5, 125.0], ["M9", 282.5, 127.0], ["M9", 282.5, 129.0], ["M9", 282.5, 131.0], ["M9", 282.5, 133.0], ["M9", 282.5, 217.0], ["M9", 282.5, 219.0], ["M9", 282.5, 221.0], ["M9", 282.5, 223.0], ["M9", 282.5, 225.0], ["M9", 282.5, 227.0], ["M9", 282.5, 229.0], ["M9", 282.5, 231.0], ["M9", 282.5, 233.0]]
