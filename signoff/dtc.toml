include = "signoff/dtc.limits.toml"
design = "design.json"

[files]
synth = "build/dtc/1_synth.v"
odb = "build/dtc/6_final.odb"
gds = "build/dtc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, deasserted through the two-stage synchronizer"

[[allow]]
what = "constant_output"
names = ["mx_meta_read_addr[0]", "mx_meta_read_addr[1]", "mx_meta_read_addr[2]", "mx_meta_write_addr[0]", "mx_meta_write_addr[1]", "mx_meta_write_addr[2]", "mx_read_addr[0]", "mx_read_addr[1]", "mx_read_addr[2]", "mx_read_addr[3]", "mx_read_addr[4]", "mx_read_addr[5]", "mx_write_addr[0]", "mx_write_addr[1]", "mx_write_addr[2]", "mx_write_addr[3]", "mx_write_addr[4]", "mx_write_addr[5]"]
reason = "sector addresses are 64-byte aligned and metadata addresses 8-byte aligned, so their low bits are always zero"

