include = "signoff/crumhorn_mshr.limits.toml"
design = "design.json"
patience = 4

# The partition's views come from its routed database. Before the partition is routed, a run can name views of an
# earlier stage with -D partition_views=FOLDER.
[vars]
partition_views = "build/mshr_bank/views"

[files]
synth = "build/crumhorn_mshr/1_synth.v"
odb = "build/crumhorn_mshr/6_final.odb"
gds = "build/crumhorn_mshr/6_final.gds"

# Static IR drop is fed as from the package bumps: each rail has a bump every 50 um in both directions, the rails
# about half a pitch apart, and a 16 um bump meets about 14 um of the M9 strap beneath it. The points below are
# printed by scripts/bump_sources.py 504.468 234.63 for the die.
[power]
sources.VDD = [
    ["M9", 34.2, 27.47], ["M9", 34.2, 34.47], ["M9", 34.2, 41.47],
    ["M9", 34.2, 77.47], ["M9", 34.2, 84.47], ["M9", 34.2, 91.47],
    ["M9", 34.2, 127.47], ["M9", 34.2, 134.47], ["M9", 34.2, 141.47],
    ["M9", 34.2, 177.47], ["M9", 34.2, 184.47], ["M9", 34.2, 191.47],
    ["M9", 84.2, 27.47], ["M9", 84.2, 34.47], ["M9", 84.2, 41.47],
    ["M9", 84.2, 77.47], ["M9", 84.2, 84.47], ["M9", 84.2, 91.47],
    ["M9", 84.2, 127.47], ["M9", 84.2, 134.47], ["M9", 84.2, 141.47],
    ["M9", 84.2, 177.47], ["M9", 84.2, 184.47], ["M9", 84.2, 191.47],
    ["M9", 134.2, 27.47], ["M9", 134.2, 34.47], ["M9", 134.2, 41.47],
    ["M9", 134.2, 77.47], ["M9", 134.2, 84.47], ["M9", 134.2, 91.47],
    ["M9", 134.2, 127.47], ["M9", 134.2, 134.47], ["M9", 134.2, 141.47],
    ["M9", 134.2, 177.47], ["M9", 134.2, 184.47], ["M9", 134.2, 191.47],
    ["M9", 184.2, 27.47], ["M9", 184.2, 34.47], ["M9", 184.2, 41.47],
    ["M9", 184.2, 77.47], ["M9", 184.2, 84.47], ["M9", 184.2, 91.47],
    ["M9", 184.2, 127.47], ["M9", 184.2, 134.47], ["M9", 184.2, 141.47],
    ["M9", 184.2, 177.47], ["M9", 184.2, 184.47], ["M9", 184.2, 191.47],
    ["M9", 234.2, 27.47], ["M9", 234.2, 34.47], ["M9", 234.2, 41.47],
    ["M9", 234.2, 77.47], ["M9", 234.2, 84.47], ["M9", 234.2, 91.47],
    ["M9", 234.2, 127.47], ["M9", 234.2, 134.47], ["M9", 234.2, 141.47],
    ["M9", 234.2, 177.47], ["M9", 234.2, 184.47], ["M9", 234.2, 191.47],
    ["M9", 284.2, 27.47], ["M9", 284.2, 34.47], ["M9", 284.2, 41.47],
    ["M9", 284.2, 77.47], ["M9", 284.2, 84.47], ["M9", 284.2, 91.47],
    ["M9", 284.2, 127.47], ["M9", 284.2, 134.47], ["M9", 284.2, 141.47],
    ["M9", 284.2, 177.47], ["M9", 284.2, 184.47], ["M9", 284.2, 191.47],
    ["M9", 334.2, 27.47], ["M9", 334.2, 34.47], ["M9", 334.2, 41.47],
    ["M9", 334.2, 77.47], ["M9", 334.2, 84.47], ["M9", 334.2, 91.47],
    ["M9", 334.2, 127.47], ["M9", 334.2, 134.47], ["M9", 334.2, 141.47],
    ["M9", 334.2, 177.47], ["M9", 334.2, 184.47], ["M9", 334.2, 191.47],
    ["M9", 384.2, 27.47], ["M9", 384.2, 34.47], ["M9", 384.2, 41.47],
    ["M9", 384.2, 77.47], ["M9", 384.2, 84.47], ["M9", 384.2, 91.47],
    ["M9", 384.2, 127.47], ["M9", 384.2, 134.47], ["M9", 384.2, 141.47],
    ["M9", 384.2, 177.47], ["M9", 384.2, 184.47], ["M9", 384.2, 191.47],
    ["M9", 434.2, 27.47], ["M9", 434.2, 34.47], ["M9", 434.2, 41.47],
    ["M9", 434.2, 77.47], ["M9", 434.2, 84.47], ["M9", 434.2, 91.47],
    ["M9", 434.2, 127.47], ["M9", 434.2, 134.47], ["M9", 434.2, 141.47],
    ["M9", 434.2, 177.47], ["M9", 434.2, 184.47], ["M9", 434.2, 191.47],
    ["M9", 484.2, 27.47], ["M9", 484.2, 34.47], ["M9", 484.2, 41.47],
    ["M9", 484.2, 77.47], ["M9", 484.2, 84.47], ["M9", 484.2, 91.47],
    ["M9", 484.2, 127.47], ["M9", 484.2, 134.47], ["M9", 484.2, 141.47],
    ["M9", 484.2, 177.47], ["M9", 484.2, 184.47], ["M9", 484.2, 191.47],
]
sources.VSS = [
    ["M9", 6.0, 2.47], ["M9", 6.0, 9.47], ["M9", 6.0, 16.47],
    ["M9", 6.0, 52.47], ["M9", 6.0, 59.47], ["M9", 6.0, 66.47],
    ["M9", 6.0, 102.47], ["M9", 6.0, 109.47], ["M9", 6.0, 116.47],
    ["M9", 6.0, 152.47], ["M9", 6.0, 159.47], ["M9", 6.0, 166.47],
    ["M9", 6.0, 202.47], ["M9", 6.0, 209.47], ["M9", 6.0, 216.47],
    ["M9", 56.0, 2.47], ["M9", 56.0, 9.47], ["M9", 56.0, 16.47],
    ["M9", 56.0, 52.47], ["M9", 56.0, 59.47], ["M9", 56.0, 66.47],
    ["M9", 56.0, 102.47], ["M9", 56.0, 109.47], ["M9", 56.0, 116.47],
    ["M9", 56.0, 152.47], ["M9", 56.0, 159.47], ["M9", 56.0, 166.47],
    ["M9", 56.0, 202.47], ["M9", 56.0, 209.47], ["M9", 56.0, 216.47],
    ["M9", 106.0, 2.47], ["M9", 106.0, 9.47], ["M9", 106.0, 16.47],
    ["M9", 106.0, 52.47], ["M9", 106.0, 59.47], ["M9", 106.0, 66.47],
    ["M9", 106.0, 102.47], ["M9", 106.0, 109.47], ["M9", 106.0, 116.47],
    ["M9", 106.0, 152.47], ["M9", 106.0, 159.47], ["M9", 106.0, 166.47],
    ["M9", 106.0, 202.47], ["M9", 106.0, 209.47], ["M9", 106.0, 216.47],
    ["M9", 156.0, 2.47], ["M9", 156.0, 9.47], ["M9", 156.0, 16.47],
    ["M9", 156.0, 52.47], ["M9", 156.0, 59.47], ["M9", 156.0, 66.47],
    ["M9", 156.0, 102.47], ["M9", 156.0, 109.47], ["M9", 156.0, 116.47],
    ["M9", 156.0, 152.47], ["M9", 156.0, 159.47], ["M9", 156.0, 166.47],
    ["M9", 156.0, 202.47], ["M9", 156.0, 209.47], ["M9", 156.0, 216.47],
    ["M9", 206.0, 2.47], ["M9", 206.0, 9.47], ["M9", 206.0, 16.47],
    ["M9", 206.0, 52.47], ["M9", 206.0, 59.47], ["M9", 206.0, 66.47],
    ["M9", 206.0, 102.47], ["M9", 206.0, 109.47], ["M9", 206.0, 116.47],
    ["M9", 206.0, 152.47], ["M9", 206.0, 159.47], ["M9", 206.0, 166.47],
    ["M9", 206.0, 202.47], ["M9", 206.0, 209.47], ["M9", 206.0, 216.47],
    ["M9", 256.0, 2.47], ["M9", 256.0, 9.47], ["M9", 256.0, 16.47],
    ["M9", 256.0, 52.47], ["M9", 256.0, 59.47], ["M9", 256.0, 66.47],
    ["M9", 256.0, 102.47], ["M9", 256.0, 109.47], ["M9", 256.0, 116.47],
    ["M9", 256.0, 152.47], ["M9", 256.0, 159.47], ["M9", 256.0, 166.47],
    ["M9", 256.0, 202.47], ["M9", 256.0, 209.47], ["M9", 256.0, 216.47],
    ["M9", 306.0, 2.47], ["M9", 306.0, 9.47], ["M9", 306.0, 16.47],
    ["M9", 306.0, 52.47], ["M9", 306.0, 59.47], ["M9", 306.0, 66.47],
    ["M9", 306.0, 102.47], ["M9", 306.0, 109.47], ["M9", 306.0, 116.47],
    ["M9", 306.0, 152.47], ["M9", 306.0, 159.47], ["M9", 306.0, 166.47],
    ["M9", 306.0, 202.47], ["M9", 306.0, 209.47], ["M9", 306.0, 216.47],
    ["M9", 356.0, 2.47], ["M9", 356.0, 9.47], ["M9", 356.0, 16.47],
    ["M9", 356.0, 52.47], ["M9", 356.0, 59.47], ["M9", 356.0, 66.47],
    ["M9", 356.0, 102.47], ["M9", 356.0, 109.47], ["M9", 356.0, 116.47],
    ["M9", 356.0, 152.47], ["M9", 356.0, 159.47], ["M9", 356.0, 166.47],
    ["M9", 356.0, 202.47], ["M9", 356.0, 209.47], ["M9", 356.0, 216.47],
    ["M9", 406.0, 2.47], ["M9", 406.0, 9.47], ["M9", 406.0, 16.47],
    ["M9", 406.0, 52.47], ["M9", 406.0, 59.47], ["M9", 406.0, 66.47],
    ["M9", 406.0, 102.47], ["M9", 406.0, 109.47], ["M9", 406.0, 116.47],
    ["M9", 406.0, 152.47], ["M9", 406.0, 159.47], ["M9", 406.0, 166.47],
    ["M9", 406.0, 202.47], ["M9", 406.0, 209.47], ["M9", 406.0, 216.47],
    ["M9", 456.0, 2.47], ["M9", 456.0, 9.47], ["M9", 456.0, 16.47],
    ["M9", 456.0, 52.47], ["M9", 456.0, 59.47], ["M9", 456.0, 66.47],
    ["M9", 456.0, 102.47], ["M9", 456.0, 109.47], ["M9", 456.0, 116.47],
    ["M9", 456.0, 152.47], ["M9", 456.0, 159.47], ["M9", 456.0, 166.47],
    ["M9", 456.0, 202.47], ["M9", 456.0, 209.47], ["M9", 456.0, 216.47],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/mshr_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mshr_bank"
lef = "$partition_views/mshr_bank.lef"
gds = "build/mshr_bank/6_final.gds"
lib = { slow = "$partition_views/mshr_bank_SS.lib", typical = "$partition_views/mshr_bank_TT.lib", fast = "$partition_views/mshr_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/crumhorn_mshr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/crumhorn_mshr.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/crumhorn_mshr.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after synthesis"

[[coverage.exclude]]
module = "mshr_drain"
text = ["default: state <= IDLE;"]
reason = "the drain's state register is only ever loaded with its seven named states, so no input reaches code 7"
