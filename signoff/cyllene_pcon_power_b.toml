# power in rate B on the rate_b run, over its sustained traffic
kind = "block"
kit = "asap7"
design = "$design"

[vars]
grade = "1350"
design = "design_1350.json"
layout = "build/layout"
synth = "build/synth"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# the FRL source plays from 0.16 to 51.56 us and the chunk FIFO holds its
# target from 4 us; the drain and the closing core reset come after 51.6 us
[power]
mode = "func_B"
corner = "SS"
workload = "test=rate_b"
from_ns = 4000
to_ns = 51000
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[mode]]
name = "func_B"
sdc = ["constraints/$grade/func_B.sdc"]

[files]
synth = "$synth/cyllene_pcon.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
