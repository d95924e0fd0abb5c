include = "signoff/cyllene_pcon.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# register port bits that no register takes
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "only word transfers are accepted, so the byte offset within the word is never used"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike; htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest register field is FILL_TARGET[13:0]; bits 31 to 14 of every register are reserved and not stored"

[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[files]
synth = "build/synth/cyllene_pcon.v"
