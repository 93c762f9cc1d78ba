include = "signoff/ule_top.limits.toml"
design = "designs/ule_top.json"

[vars]
layout = "build/ule_top"
slice = "build/ule_slice"
slice_views = "build/ule_slice/views"

[files]
synth = "build/syn/ule_top/ule_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# memories, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the hardened slice, placed four times
[[macro]]
name = "ule_slice"
lef = "$slice_views/ule_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice_views/ule_slice_SS.lib", typical = "$slice_views/ule_slice_TT.lib", fast = "$slice_views/ule_slice_FF.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/ule_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ule_top.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement, and the slices' chains are brought out through the top"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_reset.crossing_rst_n"]
reason = "the APB request, its acknowledge and the core reset seen by the APB side each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr", "u_apb.access_wdata", "u_apb.access_write", "u_regs.read_data", "u_regs.error"]
reason = "address, write data and direction are held while the request is up; read data and error are written at the edge that raises the acknowledge and have no reset, so a core reset that clears the acknowledge leaves them as the access left them, and only a later access, which starts after the APB side has taken them or ended its access with an error, changes them; each is read only once the synchronized handshake shows it"

# pins of the slice that never change
[[crossing]]
scheme = "static"
from = ["u_slice*.sts_entries"]
reason = "the slice ties sts_entries to SB_ENTRIES, so its timing view gives these pins no arc"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are outside pins, each sampled as data by a plain two-flop synchronizer in its own clock domain, whose output is an ordinary synchronous signal"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting, so the core reset acts directly on the registers"

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored as the interface specification states"
