# ----------------------------------------------------------------------------
# vxr_a.toml  Sign-off configuration of revision A
# ----------------------------------------------------------------------------

include = ["signoff/vxr_a.limits.toml", "signoff/vxr_a.feeds.toml"]
design  = "design.json"

# About 60,000 instances flat: every tool gets twice its usual time.
patience = 2

[files]
synth = "build/vxr_a/1_synth.v"
odb   = "build/vxr_a/6_final.odb"
gds   = "build/vxr_a/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# The scan ports are idle in functional mode, but each scan_in still reaches
# a chain's first flop and each scan_out leaves through its gate, so they take
# the budgets of the data links.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized by u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizer is part of a chain and rst_n is held inactive by the tester"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
# Bits 453:400 of an output word are 0 in every kind of word, and bit 271 is
# the top bit of the IPv4 total length, which is the 14-bit inner length
# plus 36 and never reaches 32,768 (interface specification, sections 3 and
# 4: the replaced header fields and the output word).
[[allow]]
what   = "constant_output"
names  = [
    "hdr_data[271]", "hdr_data[400]", "hdr_data[401]", "hdr_data[402]", "hdr_data[403]", "hdr_data[404]",
    "hdr_data[405]", "hdr_data[406]", "hdr_data[407]", "hdr_data[408]", "hdr_data[409]", "hdr_data[410]",
    "hdr_data[411]", "hdr_data[412]", "hdr_data[413]", "hdr_data[414]", "hdr_data[415]", "hdr_data[416]",
    "hdr_data[417]", "hdr_data[418]", "hdr_data[419]", "hdr_data[420]", "hdr_data[421]", "hdr_data[422]",
    "hdr_data[423]", "hdr_data[424]", "hdr_data[425]", "hdr_data[426]", "hdr_data[427]", "hdr_data[428]",
    "hdr_data[429]", "hdr_data[430]", "hdr_data[431]", "hdr_data[432]", "hdr_data[433]", "hdr_data[434]",
    "hdr_data[435]", "hdr_data[436]", "hdr_data[437]", "hdr_data[438]", "hdr_data[439]", "hdr_data[440]",
    "hdr_data[441]", "hdr_data[442]", "hdr_data[443]", "hdr_data[444]", "hdr_data[445]", "hdr_data[446]",
    "hdr_data[447]", "hdr_data[448]", "hdr_data[449]", "hdr_data[450]", "hdr_data[451]", "hdr_data[452]",
    "hdr_data[453]",
]
reason = "reserved output bits and the top bit of the IPv4 total length are 0 by the specification"

[power]
mode = "func"
