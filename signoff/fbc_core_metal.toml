include = "signoff/fbc_core.limits.toml"
name = "fbc_core-metal"
design = "designs/fbc_core_metal.json"
patience = 4

# views of the partition after the metal ECO
[vars]
port_views = "build/metal/fbc_port/final"

[files]
synth = "build/metal/fbc_core/1_synth.v"
def = "build/metal/fbc_core/final/fbc_core.def"
gds = "build/metal/fbc_core/final/fbc_core.gds"

# The top keeps its released database, since the partition keeps its outline and pins. Only the merged GDS and
# the partition's views are new. Its DEF equals the released one byte for byte, which the command refuses as a
# start, so the released netlist is the start here and make metal-tops-unchanged compares the two DEFs.
[frozen]
start = "build/fbc_core/final/fbc_core.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/fbc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_core_shift.sdc"]

# the die grid feeds the top through 16 um bumps 40 um apart in both axes,
# each bump taken as nine points along the 16 um of M9 strap under it
[power]
sources.VDD = [["M9", 12.0, 12.0], ["M9", 12.0, 14.0], ["M9", 12.0, 16.0], ["M9", 12.0, 18.0], ["M9", 12.0, 20.0], ["M9", 12.0, 22.0], ["M9", 12.0, 24.0], ["M9", 12.0, 26.0], ["M9", 12.0, 28.0], ["M9", 12.0, 52.0], ["M9", 12.0, 54.0], ["M9", 12.0, 56.0], ["M9", 12.0, 58.0], ["M9", 12.0, 60.0], ["M9", 12.0, 62.0], ["M9", 12.0, 64.0], ["M9", 12.0, 66.0], ["M9", 12.0, 68.0], ["M9", 12.0, 92.0], ["M9", 12.0, 94.0], ["M9", 12.0, 96.0], ["M9", 12.0, 98.0], ["M9", 12.0, 100.0], ["M9", 12.0, 102.0], ["M9", 12.0, 104.0], ["M9", 12.0, 106.0], ["M9", 12.0, 108.0], ["M9", 12.0, 132.0], ["M9", 12.0, 134.0], ["M9", 12.0, 136.0], ["M9", 12.0, 138.0], ["M9", 12.0, 140.0], ["M9", 12.0, 142.0], ["M9", 12.0, 144.0], ["M9", 12.0, 146.0], ["M9", 12.0, 148.0], ["M9", 12.0, 172.0], ["M9", 12.0, 174.0], ["M9", 12.0, 176.0], ["M9", 12.0, 178.0], ["M9", 12.0, 180.0], ["M9", 12.0, 182.0], ["M9", 12.0, 184.0], ["M9", 12.0, 186.0], ["M9", 12.0, 188.0], ["M9", 12.0, 212.0], ["M9", 12.0, 214.0], ["M9", 12.0, 216.0], ["M9", 12.0, 218.0], ["M9", 12.0, 220.0], ["M9", 12.0, 222.0], ["M9", 12.0, 224.0], ["M9", 12.0, 226.0], ["M9", 12.0, 228.0], ["M9", 12.0, 252.0], ["M9", 12.0, 254.0], ["M9", 12.0, 256.0], ["M9", 12.0, 258.0], ["M9", 12.0, 260.0], ["M9", 12.0, 262.0], ["M9", 12.0, 264.0], ["M9", 12.0, 266.0], ["M9", 12.0, 268.0], ["M9", 12.0, 292.0], ["M9", 12.0, 294.0], ["M9", 12.0, 296.0], ["M9", 12.0, 298.0], ["M9", 12.0, 300.0], ["M9", 12.0, 302.0], ["M9", 12.0, 304.0], ["M9", 12.0, 306.0], ["M9", 12.0, 308.0], ["M9", 52.0, 12.0], ["M9", 52.0, 14.0], ["M9", 52.0, 16.0], ["M9", 52.0, 18.0], ["M9", 52.0, 20.0], ["M9", 52.0, 22.0], ["M9", 52.0, 24.0], ["M9", 52.0, 26.0], ["M9", 52.0, 28.0], ["M9", 52.0, 52.0], ["M9", 52.0, 54.0], ["M9", 52.0, 56.0], ["M9", 52.0, 58.0], ["M9", 52.0, 60.0], ["M9", 52.0, 62.0], ["M9", 52.0, 64.0], ["M9", 52.0, 66.0], ["M9", 52.0, 68.0], ["M9", 52.0, 92.0], ["M9", 52.0, 94.0], ["M9", 52.0, 96.0], ["M9", 52.0, 98.0], ["M9", 52.0, 100.0], ["M9", 52.0, 102.0], ["M9", 52.0, 104.0], ["M9", 52.0, 106.0], ["M9", 52.0, 108.0], ["M9", 52.0, 132.0], ["M9", 52.0, 134.0], ["M9", 52.0, 136.0], ["M9", 52.0, 138.0], ["M9", 52.0, 140.0], ["M9", 52.0, 142.0], ["M9", 52.0, 144.0], ["M9", 52.0, 146.0], ["M9", 52.0, 148.0], ["M9", 52.0, 172.0], ["M9", 52.0, 174.0], ["M9", 52.0, 176.0], ["M9", 52.0, 178.0], ["M9", 52.0, 180.0], ["M9", 52.0, 182.0], ["M9", 52.0, 184.0], ["M9", 52.0, 186.0], ["M9", 52.0, 188.0], ["M9", 52.0, 212.0], ["M9", 52.0, 214.0], ["M9", 52.0, 216.0], ["M9", 52.0, 218.0], ["M9", 52.0, 220.0], ["M9", 52.0, 222.0], ["M9", 52.0, 224.0], ["M9", 52.0, 226.0], ["M9", 52.0, 228.0], ["M9", 52.0, 252.0], ["M9", 52.0, 254.0], ["M9", 52.0, 256.0], ["M9", 52.0, 258.0], ["M9", 52.0, 260.0], ["M9", 52.0, 262.0], ["M9", 52.0, 264.0], ["M9", 52.0, 266.0], ["M9", 52.0, 268.0], ["M9", 52.0, 292.0], ["M9", 52.0, 294.0], ["M9", 52.0, 296.0], ["M9", 52.0, 298.0], ["M9", 52.0, 300.0], ["M9", 52.0, 302.0], ["M9", 52.0, 304.0], ["M9", 52.0, 306.0], ["M9", 52.0, 308.0], ["M9", 92.0, 12.0], ["M9", 92.0, 14.0], ["M9", 92.0, 16.0], ["M9", 92.0, 18.0], ["M9", 92.0, 20.0], ["M9", 92.0, 22.0], ["M9", 92.0, 24.0], ["M9", 92.0, 26.0], ["M9", 92.0, 28.0], ["M9", 92.0, 52.0], ["M9", 92.0, 54.0], ["M9", 92.0, 56.0], ["M9", 92.0, 58.0], ["M9", 92.0, 60.0], ["M9", 92.0, 62.0], ["M9", 92.0, 64.0], ["M9", 92.0, 66.0], ["M9", 92.0, 68.0], ["M9", 92.0, 92.0], ["M9", 92.0, 94.0], ["M9", 92.0, 96.0], ["M9", 92.0, 98.0], ["M9", 92.0, 100.0], ["M9", 92.0, 102.0], ["M9", 92.0, 104.0], ["M9", 92.0, 106.0], ["M9", 92.0, 108.0], ["M9", 92.0, 132.0], ["M9", 92.0, 134.0], ["M9", 92.0, 136.0], ["M9", 92.0, 138.0], ["M9", 92.0, 140.0], ["M9", 92.0, 142.0], ["M9", 92.0, 144.0], ["M9", 92.0, 146.0], ["M9", 92.0, 148.0], ["M9", 92.0, 172.0], ["M9", 92.0, 174.0], ["M9", 92.0, 176.0], ["M9", 92.0, 178.0], ["M9", 92.0, 180.0], ["M9", 92.0, 182.0], ["M9", 92.0, 184.0], ["M9", 92.0, 186.0], ["M9", 92.0, 188.0], ["M9", 92.0, 212.0], ["M9", 92.0, 214.0], ["M9", 92.0, 216.0], ["M9", 92.0, 218.0], ["M9", 92.0, 220.0], ["M9", 92.0, 222.0], ["M9", 92.0, 224.0], ["M9", 92.0, 226.0], ["M9", 92.0, 228.0], ["M9", 92.0, 252.0], ["M9", 92.0, 254.0], ["M9", 92.0, 256.0], ["M9", 92.0, 258.0], ["M9", 92.0, 260.0], ["M9", 92.0, 262.0], ["M9", 92.0, 264.0], ["M9", 92.0, 266.0], ["M9", 92.0, 268.0], ["M9", 92.0, 292.0], ["M9", 92.0, 294.0], ["M9", 92.0, 296.0], ["M9", 92.0, 298.0], ["M9", 92.0, 300.0], ["M9", 92.0, 302.0], ["M9", 92.0, 304.0], ["M9", 92.0, 306.0], ["M9", 92.0, 308.0], ["M9", 132.0, 12.0], ["M9", 132.0, 14.0], ["M9", 132.0, 16.0], ["M9", 132.0, 18.0], ["M9", 132.0, 20.0], ["M9", 132.0, 22.0], ["M9", 132.0, 24.0], ["M9", 132.0, 26.0], ["M9", 132.0, 28.0], ["M9", 132.0, 52.0], ["M9", 132.0, 54.0], ["M9", 132.0, 56.0], ["M9", 132.0, 58.0], ["M9", 132.0, 60.0], ["M9", 132.0, 62.0], ["M9", 132.0, 64.0], ["M9", 132.0, 66.0], ["M9", 132.0, 68.0], ["M9", 132.0, 92.0], ["M9", 132.0, 94.0], ["M9", 132.0, 96.0], ["M9", 132.0, 98.0], ["M9", 132.0, 100.0], ["M9", 132.0, 102.0], ["M9", 132.0, 104.0], ["M9", 132.0, 106.0], ["M9", 132.0, 108.0], ["M9", 132.0, 132.0], ["M9", 132.0, 134.0], ["M9", 132.0, 136.0], ["M9", 132.0, 138.0], ["M9", 132.0, 140.0], ["M9", 132.0, 142.0], ["M9", 132.0, 144.0], ["M9", 132.0, 146.0], ["M9", 132.0, 148.0], ["M9", 132.0, 172.0], ["M9", 132.0, 174.0], ["M9", 132.0, 176.0], ["M9", 132.0, 178.0], ["M9", 132.0, 180.0], ["M9", 132.0, 182.0], ["M9", 132.0, 184.0], ["M9", 132.0, 186.0], ["M9", 132.0, 188.0], ["M9", 132.0, 212.0], ["M9", 132.0, 214.0], ["M9", 132.0, 216.0], ["M9", 132.0, 218.0], ["M9", 132.0, 220.0], ["M9", 132.0, 222.0], ["M9", 132.0, 224.0], ["M9", 132.0, 226.0], ["M9", 132.0, 228.0], ["M9", 132.0, 252.0], ["M9", 132.0, 254.0], ["M9", 132.0, 256.0], ["M9", 132.0, 258.0], ["M9", 132.0, 260.0], ["M9", 132.0, 262.0], ["M9", 132.0, 264.0], ["M9", 132.0, 266.0], ["M9", 132.0, 268.0], ["M9", 132.0, 292.0], ["M9", 132.0, 294.0], ["M9", 132.0, 296.0], ["M9", 132.0, 298.0], ["M9", 132.0, 300.0], ["M9", 132.0, 302.0], ["M9", 132.0, 304.0], ["M9", 132.0, 306.0], ["M9", 132.0, 308.0], ["M9", 172.0, 12.0], ["M9", 172.0, 14.0], ["M9", 172.0, 16.0], ["M9", 172.0, 18.0], ["M9", 172.0, 20.0], ["M9", 172.0, 22.0], ["M9", 172.0, 24.0], ["M9", 172.0, 26.0], ["M9", 172.0, 28.0], ["M9", 172.0, 52.0], ["M9", 172.0, 54.0], ["M9", 172.0, 56.0], ["M9", 172.0, 58.0], ["M9", 172.0, 60.0], ["M9", 172.0, 62.0], ["M9", 172.0, 64.0], ["M9", 172.0, 66.0], ["M9", 172.0, 68.0], ["M9", 172.0, 92.0], ["M9", 172.0, 94.0], ["M9", 172.0, 96.0], ["M9", 172.0, 98.0], ["M9", 172.0, 100.0], ["M9", 172.0, 102.0], ["M9", 172.0, 104.0], ["M9", 172.0, 106.0], ["M9", 172.0, 108.0], ["M9", 172.0, 132.0], ["M9", 172.0, 134.0], ["M9", 172.0, 136.0], ["M9", 172.0, 138.0], ["M9", 172.0, 140.0], ["M9", 172.0, 142.0], ["M9", 172.0, 144.0], ["M9", 172.0, 146.0], ["M9", 172.0, 148.0], ["M9", 172.0, 172.0], ["M9", 172.0, 174.0], ["M9", 172.0, 176.0], ["M9", 172.0, 178.0], ["M9", 172.0, 180.0], ["M9", 172.0, 182.0], ["M9", 172.0, 184.0], ["M9", 172.0, 186.0], ["M9", 172.0, 188.0], ["M9", 172.0, 212.0], ["M9", 172.0, 214.0], ["M9", 172.0, 216.0], ["M9", 172.0, 218.0], ["M9", 172.0, 220.0], ["M9", 172.0, 222.0], ["M9", 172.0, 224.0], ["M9", 172.0, 226.0], ["M9", 172.0, 228.0], ["M9", 172.0, 252.0], ["M9", 172.0, 254.0], ["M9", 172.0, 256.0], ["M9", 172.0, 258.0], ["M9", 172.0, 260.0], ["M9", 172.0, 262.0], ["M9", 172.0, 264.0], ["M9", 172.0, 266.0], ["M9", 172.0, 268.0], ["M9", 172.0, 292.0], ["M9", 172.0, 294.0], ["M9", 172.0, 296.0], ["M9", 172.0, 298.0], ["M9", 172.0, 300.0], ["M9", 172.0, 302.0], ["M9", 172.0, 304.0], ["M9", 172.0, 306.0], ["M9", 172.0, 308.0], ["M9", 212.0, 12.0], ["M9", 212.0, 14.0], ["M9", 212.0, 16.0], ["M9", 212.0, 18.0], ["M9", 212.0, 20.0], ["M9", 212.0, 22.0], ["M9", 212.0, 24.0], ["M9", 212.0, 26.0], ["M9", 212.0, 28.0], ["M9", 212.0, 52.0], ["M9", 212.0, 54.0], ["M9", 212.0, 56.0], ["M9", 212.0, 58.0], ["M9", 212.0, 60.0], ["M9", 212.0, 62.0], ["M9", 212.0, 64.0], ["M9", 212.0, 66.0], ["M9", 212.0, 68.0], ["M9", 212.0, 92.0], ["M9", 212.0, 94.0], ["M9", 212.0, 96.0], ["M9", 212.0, 98.0], ["M9", 212.0, 100.0], ["M9", 212.0, 102.0], ["M9", 212.0, 104.0], ["M9", 212.0, 106.0], ["M9", 212.0, 108.0], ["M9", 212.0, 132.0], ["M9", 212.0, 134.0], ["M9", 212.0, 136.0], ["M9", 212.0, 138.0], ["M9", 212.0, 140.0], ["M9", 212.0, 142.0], ["M9", 212.0, 144.0], ["M9", 212.0, 146.0], ["M9", 212.0, 148.0], ["M9", 212.0, 172.0], ["M9", 212.0, 174.0], ["M9", 212.0, 176.0], ["M9", 212.0, 178.0], ["M9", 212.0, 180.0], ["M9", 212.0, 182.0], ["M9", 212.0, 184.0], ["M9", 212.0, 186.0], ["M9", 212.0, 188.0], ["M9", 212.0, 212.0], ["M9", 212.0, 214.0], ["M9", 212.0, 216.0], ["M9", 212.0, 218.0], ["M9", 212.0, 220.0], ["M9", 212.0, 222.0], ["M9", 212.0, 224.0], ["M9", 212.0, 226.0], ["M9", 212.0, 228.0], ["M9", 212.0, 252.0], ["M9", 212.0, 254.0], ["M9", 212.0, 256.0], ["M9", 212.0, 258.0], ["M9", 212.0, 260.0], ["M9", 212.0, 262.0], ["M9", 212.0, 264.0], ["M9", 212.0, 266.0], ["M9", 212.0, 268.0], ["M9", 212.0, 292.0], ["M9", 212.0, 294.0], ["M9", 212.0, 296.0], ["M9", 212.0, 298.0], ["M9", 212.0, 300.0], ["M9", 212.0, 302.0], ["M9", 212.0, 304.0], ["M9", 212.0, 306.0], ["M9", 212.0, 308.0], ["M9", 252.0, 12.0], ["M9", 252.0, 14.0], ["M9", 252.0, 16.0], ["M9", 252.0, 18.0], ["M9", 252.0, 20.0], ["M9", 252.0, 22.0], ["M9", 252.0, 24.0], ["M9", 252.0, 26.0], ["M9", 252.0, 28.0], ["M9", 252.0, 52.0], ["M9", 252.0, 54.0], ["M9", 252.0, 56.0], ["M9", 252.0, 58.0], ["M9", 252.0, 60.0], ["M9", 252.0, 62.0], ["M9", 252.0, 64.0], ["M9", 252.0, 66.0], ["M9", 252.0, 68.0], ["M9", 252.0, 92.0], ["M9", 252.0, 94.0], ["M9", 252.0, 96.0], ["M9", 252.0, 98.0], ["M9", 252.0, 100.0], ["M9", 252.0, 102.0], ["M9", 252.0, 104.0], ["M9", 252.0, 106.0], ["M9", 252.0, 108.0], ["M9", 252.0, 132.0], ["M9", 252.0, 134.0], ["M9", 252.0, 136.0], ["M9", 252.0, 138.0], ["M9", 252.0, 140.0], ["M9", 252.0, 142.0], ["M9", 252.0, 144.0], ["M9", 252.0, 146.0], ["M9", 252.0, 148.0], ["M9", 252.0, 172.0], ["M9", 252.0, 174.0], ["M9", 252.0, 176.0], ["M9", 252.0, 178.0], ["M9", 252.0, 180.0], ["M9", 252.0, 182.0], ["M9", 252.0, 184.0], ["M9", 252.0, 186.0], ["M9", 252.0, 188.0], ["M9", 252.0, 212.0], ["M9", 252.0, 214.0], ["M9", 252.0, 216.0], ["M9", 252.0, 218.0], ["M9", 252.0, 220.0], ["M9", 252.0, 222.0], ["M9", 252.0, 224.0], ["M9", 252.0, 226.0], ["M9", 252.0, 228.0], ["M9", 252.0, 252.0], ["M9", 252.0, 254.0], ["M9", 252.0, 256.0], ["M9", 252.0, 258.0], ["M9", 252.0, 260.0], ["M9", 252.0, 262.0], ["M9", 252.0, 264.0], ["M9", 252.0, 266.0], ["M9", 252.0, 268.0], ["M9", 252.0, 292.0], ["M9", 252.0, 294.0], ["M9", 252.0, 296.0], ["M9", 252.0, 298.0], ["M9", 252.0, 300.0], ["M9", 252.0, 302.0], ["M9", 252.0, 304.0], ["M9", 252.0, 306.0], ["M9", 252.0, 308.0]]
sources.VSS = [["M9", 22.0, 12.0], ["M9", 22.0, 14.0], ["M9", 22.0, 16.0], ["M9", 22.0, 18.0], ["M9", 22.0, 20.0], ["M9", 22.0, 22.0], ["M9", 22.0, 24.0], ["M9", 22.0, 26.0], ["M9", 22.0, 28.0], ["M9", 22.0, 52.0], ["M9", 22.0, 54.0], ["M9", 22.0, 56.0], ["M9", 22.0, 58.0], ["M9", 22.0, 60.0], ["M9", 22.0, 62.0], ["M9", 22.0, 64.0], ["M9", 22.0, 66.0], ["M9", 22.0, 68.0], ["M9", 22.0, 92.0], ["M9", 22.0, 94.0], ["M9", 22.0, 96.0], ["M9", 22.0, 98.0], ["M9", 22.0, 100.0], ["M9", 22.0, 102.0], ["M9", 22.0, 104.0], ["M9", 22.0, 106.0], ["M9", 22.0, 108.0], ["M9", 22.0, 132.0], ["M9", 22.0, 134.0], ["M9", 22.0, 136.0], ["M9", 22.0, 138.0], ["M9", 22.0, 140.0], ["M9", 22.0, 142.0], ["M9", 22.0, 144.0], ["M9", 22.0, 146.0], ["M9", 22.0, 148.0], ["M9", 22.0, 172.0], ["M9", 22.0, 174.0], ["M9", 22.0, 176.0], ["M9", 22.0, 178.0], ["M9", 22.0, 180.0], ["M9", 22.0, 182.0], ["M9", 22.0, 184.0], ["M9", 22.0, 186.0], ["M9", 22.0, 188.0], ["M9", 22.0, 212.0], ["M9", 22.0, 214.0], ["M9", 22.0, 216.0], ["M9", 22.0, 218.0], ["M9", 22.0, 220.0], ["M9", 22.0, 222.0], ["M9", 22.0, 224.0], ["M9", 22.0, 226.0], ["M9", 22.0, 228.0], ["M9", 22.0, 252.0], ["M9", 22.0, 254.0], ["M9", 22.0, 256.0], ["M9", 22.0, 258.0], ["M9", 22.0, 260.0], ["M9", 22.0, 262.0], ["M9", 22.0, 264.0], ["M9", 22.0, 266.0], ["M9", 22.0, 268.0], ["M9", 22.0, 292.0], ["M9", 22.0, 294.0], ["M9", 22.0, 296.0], ["M9", 22.0, 298.0], ["M9", 22.0, 300.0], ["M9", 22.0, 302.0], ["M9", 22.0, 304.0], ["M9", 22.0, 306.0], ["M9", 22.0, 308.0], ["M9", 62.0, 12.0], ["M9", 62.0, 14.0], ["M9", 62.0, 16.0], ["M9", 62.0, 18.0], ["M9", 62.0, 20.0], ["M9", 62.0, 22.0], ["M9", 62.0, 24.0], ["M9", 62.0, 26.0], ["M9", 62.0, 28.0], ["M9", 62.0, 52.0], ["M9", 62.0, 54.0], ["M9", 62.0, 56.0], ["M9", 62.0, 58.0], ["M9", 62.0, 60.0], ["M9", 62.0, 62.0], ["M9", 62.0, 64.0], ["M9", 62.0, 66.0], ["M9", 62.0, 68.0], ["M9", 62.0, 92.0], ["M9", 62.0, 94.0], ["M9", 62.0, 96.0], ["M9", 62.0, 98.0], ["M9", 62.0, 100.0], ["M9", 62.0, 102.0], ["M9", 62.0, 104.0], ["M9", 62.0, 106.0], ["M9", 62.0, 108.0], ["M9", 62.0, 132.0], ["M9", 62.0, 134.0], ["M9", 62.0, 136.0], ["M9", 62.0, 138.0], ["M9", 62.0, 140.0], ["M9", 62.0, 142.0], ["M9", 62.0, 144.0], ["M9", 62.0, 146.0], ["M9", 62.0, 148.0], ["M9", 62.0, 172.0], ["M9", 62.0, 174.0], ["M9", 62.0, 176.0], ["M9", 62.0, 178.0], ["M9", 62.0, 180.0], ["M9", 62.0, 182.0], ["M9", 62.0, 184.0], ["M9", 62.0, 186.0], ["M9", 62.0, 188.0], ["M9", 62.0, 212.0], ["M9", 62.0, 214.0], ["M9", 62.0, 216.0], ["M9", 62.0, 218.0], ["M9", 62.0, 220.0], ["M9", 62.0, 222.0], ["M9", 62.0, 224.0], ["M9", 62.0, 226.0], ["M9", 62.0, 228.0], ["M9", 62.0, 252.0], ["M9", 62.0, 254.0], ["M9", 62.0, 256.0], ["M9", 62.0, 258.0], ["M9", 62.0, 260.0], ["M9", 62.0, 262.0], ["M9", 62.0, 264.0], ["M9", 62.0, 266.0], ["M9", 62.0, 268.0], ["M9", 62.0, 292.0], ["M9", 62.0, 294.0], ["M9", 62.0, 296.0], ["M9", 62.0, 298.0], ["M9", 62.0, 300.0], ["M9", 62.0, 302.0], ["M9", 62.0, 304.0], ["M9", 62.0, 306.0], ["M9", 62.0, 308.0], ["M9", 102.0, 12.0], ["M9", 102.0, 14.0], ["M9", 102.0, 16.0], ["M9", 102.0, 18.0], ["M9", 102.0, 20.0], ["M9", 102.0, 22.0], ["M9", 102.0, 24.0], ["M9", 102.0, 26.0], ["M9", 102.0, 28.0], ["M9", 102.0, 52.0], ["M9", 102.0, 54.0], ["M9", 102.0, 56.0], ["M9", 102.0, 58.0], ["M9", 102.0, 60.0], ["M9", 102.0, 62.0], ["M9", 102.0, 64.0], ["M9", 102.0, 66.0], ["M9", 102.0, 68.0], ["M9", 102.0, 92.0], ["M9", 102.0, 94.0], ["M9", 102.0, 96.0], ["M9", 102.0, 98.0], ["M9", 102.0, 100.0], ["M9", 102.0, 102.0], ["M9", 102.0, 104.0], ["M9", 102.0, 106.0], ["M9", 102.0, 108.0], ["M9", 102.0, 132.0], ["M9", 102.0, 134.0], ["M9", 102.0, 136.0], ["M9", 102.0, 138.0], ["M9", 102.0, 140.0], ["M9", 102.0, 142.0], ["M9", 102.0, 144.0], ["M9", 102.0, 146.0], ["M9", 102.0, 148.0], ["M9", 102.0, 172.0], ["M9", 102.0, 174.0], ["M9", 102.0, 176.0], ["M9", 102.0, 178.0], ["M9", 102.0, 180.0], ["M9", 102.0, 182.0], ["M9", 102.0, 184.0], ["M9", 102.0, 186.0], ["M9", 102.0, 188.0], ["M9", 102.0, 212.0], ["M9", 102.0, 214.0], ["M9", 102.0, 216.0], ["M9", 102.0, 218.0], ["M9", 102.0, 220.0], ["M9", 102.0, 222.0], ["M9", 102.0, 224.0], ["M9", 102.0, 226.0], ["M9", 102.0, 228.0], ["M9", 102.0, 252.0], ["M9", 102.0, 254.0], ["M9", 102.0, 256.0], ["M9", 102.0, 258.0], ["M9", 102.0, 260.0], ["M9", 102.0, 262.0], ["M9", 102.0, 264.0], ["M9", 102.0, 266.0], ["M9", 102.0, 268.0], ["M9", 102.0, 292.0], ["M9", 102.0, 294.0], ["M9", 102.0, 296.0], ["M9", 102.0, 298.0], ["M9", 102.0, 300.0], ["M9", 102.0, 302.0], ["M9", 102.0, 304.0], ["M9", 102.0, 306.0], ["M9", 102.0, 308.0], ["M9", 142.0, 12.0], ["M9", 142.0, 14.0], ["M9", 142.0, 16.0], ["M9", 142.0, 18.0], ["M9", 142.0, 20.0], ["M9", 142.0, 22.0], ["M9", 142.0, 24.0], ["M9", 142.0, 26.0], ["M9", 142.0, 28.0], ["M9", 142.0, 52.0], ["M9", 142.0, 54.0], ["M9", 142.0, 56.0], ["M9", 142.0, 58.0], ["M9", 142.0, 60.0], ["M9", 142.0, 62.0], ["M9", 142.0, 64.0], ["M9", 142.0, 66.0], ["M9", 142.0, 68.0], ["M9", 142.0, 92.0], ["M9", 142.0, 94.0], ["M9", 142.0, 96.0], ["M9", 142.0, 98.0], ["M9", 142.0, 100.0], ["M9", 142.0, 102.0], ["M9", 142.0, 104.0], ["M9", 142.0, 106.0], ["M9", 142.0, 108.0], ["M9", 142.0, 132.0], ["M9", 142.0, 134.0], ["M9", 142.0, 136.0], ["M9", 142.0, 138.0], ["M9", 142.0, 140.0], ["M9", 142.0, 142.0], ["M9", 142.0, 144.0], ["M9", 142.0, 146.0], ["M9", 142.0, 148.0], ["M9", 142.0, 172.0], ["M9", 142.0, 174.0], ["M9", 142.0, 176.0], ["M9", 142.0, 178.0], ["M9", 142.0, 180.0], ["M9", 142.0, 182.0], ["M9", 142.0, 184.0], ["M9", 142.0, 186.0], ["M9", 142.0, 188.0], ["M9", 142.0, 212.0], ["M9", 142.0, 214.0], ["M9", 142.0, 216.0], ["M9", 142.0, 218.0], ["M9", 142.0, 220.0], ["M9", 142.0, 222.0], ["M9", 142.0, 224.0], ["M9", 142.0, 226.0], ["M9", 142.0, 228.0], ["M9", 142.0, 252.0], ["M9", 142.0, 254.0], ["M9", 142.0, 256.0], ["M9", 142.0, 258.0], ["M9", 142.0, 260.0], ["M9", 142.0, 262.0], ["M9", 142.0, 264.0], ["M9", 142.0, 266.0], ["M9", 142.0, 268.0], ["M9", 142.0, 292.0], ["M9", 142.0, 294.0], ["M9", 142.0, 296.0], ["M9", 142.0, 298.0], ["M9", 142.0, 300.0], ["M9", 142.0, 302.0], ["M9", 142.0, 304.0], ["M9", 142.0, 306.0], ["M9", 142.0, 308.0], ["M9", 182.0, 12.0], ["M9", 182.0, 14.0], ["M9", 182.0, 16.0], ["M9", 182.0, 18.0], ["M9", 182.0, 20.0], ["M9", 182.0, 22.0], ["M9", 182.0, 24.0], ["M9", 182.0, 26.0], ["M9", 182.0, 28.0], ["M9", 182.0, 52.0], ["M9", 182.0, 54.0], ["M9", 182.0, 56.0], ["M9", 182.0, 58.0], ["M9", 182.0, 60.0], ["M9", 182.0, 62.0], ["M9", 182.0, 64.0], ["M9", 182.0, 66.0], ["M9", 182.0, 68.0], ["M9", 182.0, 92.0], ["M9", 182.0, 94.0], ["M9", 182.0, 96.0], ["M9", 182.0, 98.0], ["M9", 182.0, 100.0], ["M9", 182.0, 102.0], ["M9", 182.0, 104.0], ["M9", 182.0, 106.0], ["M9", 182.0, 108.0], ["M9", 182.0, 132.0], ["M9", 182.0, 134.0], ["M9", 182.0, 136.0], ["M9", 182.0, 138.0], ["M9", 182.0, 140.0], ["M9", 182.0, 142.0], ["M9", 182.0, 144.0], ["M9", 182.0, 146.0], ["M9", 182.0, 148.0], ["M9", 182.0, 172.0], ["M9", 182.0, 174.0], ["M9", 182.0, 176.0], ["M9", 182.0, 178.0], ["M9", 182.0, 180.0], ["M9", 182.0, 182.0], ["M9", 182.0, 184.0], ["M9", 182.0, 186.0], ["M9", 182.0, 188.0], ["M9", 182.0, 212.0], ["M9", 182.0, 214.0], ["M9", 182.0, 216.0], ["M9", 182.0, 218.0], ["M9", 182.0, 220.0], ["M9", 182.0, 222.0], ["M9", 182.0, 224.0], ["M9", 182.0, 226.0], ["M9", 182.0, 228.0], ["M9", 182.0, 252.0], ["M9", 182.0, 254.0], ["M9", 182.0, 256.0], ["M9", 182.0, 258.0], ["M9", 182.0, 260.0], ["M9", 182.0, 262.0], ["M9", 182.0, 264.0], ["M9", 182.0, 266.0], ["M9", 182.0, 268.0], ["M9", 182.0, 292.0], ["M9", 182.0, 294.0], ["M9", 182.0, 296.0], ["M9", 182.0, 298.0], ["M9", 182.0, 300.0], ["M9", 182.0, 302.0], ["M9", 182.0, 304.0], ["M9", 182.0, 306.0], ["M9", 182.0, 308.0], ["M9", 222.0, 12.0], ["M9", 222.0, 14.0], ["M9", 222.0, 16.0], ["M9", 222.0, 18.0], ["M9", 222.0, 20.0], ["M9", 222.0, 22.0], ["M9", 222.0, 24.0], ["M9", 222.0, 26.0], ["M9", 222.0, 28.0], ["M9", 222.0, 52.0], ["M9", 222.0, 54.0], ["M9", 222.0, 56.0], ["M9", 222.0, 58.0], ["M9", 222.0, 60.0], ["M9", 222.0, 62.0], ["M9", 222.0, 64.0], ["M9", 222.0, 66.0], ["M9", 222.0, 68.0], ["M9", 222.0, 92.0], ["M9", 222.0, 94.0], ["M9", 222.0, 96.0], ["M9", 222.0, 98.0], ["M9", 222.0, 100.0], ["M9", 222.0, 102.0], ["M9", 222.0, 104.0], ["M9", 222.0, 106.0], ["M9", 222.0, 108.0], ["M9", 222.0, 132.0], ["M9", 222.0, 134.0], ["M9", 222.0, 136.0], ["M9", 222.0, 138.0], ["M9", 222.0, 140.0], ["M9", 222.0, 142.0], ["M9", 222.0, 144.0], ["M9", 222.0, 146.0], ["M9", 222.0, 148.0], ["M9", 222.0, 172.0], ["M9", 222.0, 174.0], ["M9", 222.0, 176.0], ["M9", 222.0, 178.0], ["M9", 222.0, 180.0], ["M9", 222.0, 182.0], ["M9", 222.0, 184.0], ["M9", 222.0, 186.0], ["M9", 222.0, 188.0], ["M9", 222.0, 212.0], ["M9", 222.0, 214.0], ["M9", 222.0, 216.0], ["M9", 222.0, 218.0], ["M9", 222.0, 220.0], ["M9", 222.0, 222.0], ["M9", 222.0, 224.0], ["M9", 222.0, 226.0], ["M9", 222.0, 228.0], ["M9", 222.0, 252.0], ["M9", 222.0, 254.0], ["M9", 222.0, 256.0], ["M9", 222.0, 258.0], ["M9", 222.0, 260.0], ["M9", 222.0, 262.0], ["M9", 222.0, 264.0], ["M9", 222.0, 266.0], ["M9", 222.0, 268.0], ["M9", 222.0, 292.0], ["M9", 222.0, 294.0], ["M9", 222.0, 296.0], ["M9", 222.0, 298.0], ["M9", 222.0, 300.0], ["M9", 222.0, 302.0], ["M9", 222.0, 304.0], ["M9", 222.0, 306.0], ["M9", 222.0, 308.0], ["M9", 262.0, 12.0], ["M9", 262.0, 14.0], ["M9", 262.0, 16.0], ["M9", 262.0, 18.0], ["M9", 262.0, 20.0], ["M9", 262.0, 22.0], ["M9", 262.0, 24.0], ["M9", 262.0, 26.0], ["M9", 262.0, 28.0], ["M9", 262.0, 52.0], ["M9", 262.0, 54.0], ["M9", 262.0, 56.0], ["M9", 262.0, 58.0], ["M9", 262.0, 60.0], ["M9", 262.0, 62.0], ["M9", 262.0, 64.0], ["M9", 262.0, 66.0], ["M9", 262.0, 68.0], ["M9", 262.0, 92.0], ["M9", 262.0, 94.0], ["M9", 262.0, 96.0], ["M9", 262.0, 98.0], ["M9", 262.0, 100.0], ["M9", 262.0, 102.0], ["M9", 262.0, 104.0], ["M9", 262.0, 106.0], ["M9", 262.0, 108.0], ["M9", 262.0, 132.0], ["M9", 262.0, 134.0], ["M9", 262.0, 136.0], ["M9", 262.0, 138.0], ["M9", 262.0, 140.0], ["M9", 262.0, 142.0], ["M9", 262.0, 144.0], ["M9", 262.0, 146.0], ["M9", 262.0, 148.0], ["M9", 262.0, 172.0], ["M9", 262.0, 174.0], ["M9", 262.0, 176.0], ["M9", 262.0, 178.0], ["M9", 262.0, 180.0], ["M9", 262.0, 182.0], ["M9", 262.0, 184.0], ["M9", 262.0, 186.0], ["M9", 262.0, 188.0], ["M9", 262.0, 212.0], ["M9", 262.0, 214.0], ["M9", 262.0, 216.0], ["M9", 262.0, 218.0], ["M9", 262.0, 220.0], ["M9", 262.0, 222.0], ["M9", 262.0, 224.0], ["M9", 262.0, 226.0], ["M9", 262.0, 228.0], ["M9", 262.0, 252.0], ["M9", 262.0, 254.0], ["M9", 262.0, 256.0], ["M9", 262.0, 258.0], ["M9", 262.0, 260.0], ["M9", 262.0, 262.0], ["M9", 262.0, 264.0], ["M9", 262.0, 266.0], ["M9", 262.0, 268.0], ["M9", 262.0, 292.0], ["M9", 262.0, 294.0], ["M9", 262.0, 296.0], ["M9", 262.0, 298.0], ["M9", 262.0, 300.0], ["M9", 262.0, 302.0], ["M9", 262.0, 304.0], ["M9", 262.0, 306.0], ["M9", 262.0, 308.0]]

# ZQ codes drive the host-side drivers, which settle for many cycles
[[timing.port]]
name = ["zq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan chain 1 of the top runs on apb_clk
[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan in functional mode: held off by case analysis, timed against the chain's clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# shift: the tester launches and captures every port at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x64"
model = ["build/metal/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/metal/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/metal/src/models/fakeram7_64x28.sv"]

[[macro]]
name = "fbc_port"
lef = "$port_views/fbc_port.lef"
gds = "build/metal/fbc_port/final/fbc_port.gds"
report = "build/signoff/fbc_port-metal/report.json"
lib = { slow = "$port_views/fbc_port_slow.lib", typical = "$port_views/fbc_port_typical.lib", fast = "$port_views/fbc_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "dp_rst_n"]
to = ["u_core_rst_sync.stage*", "u_core_rst_apb_sync.stage*", "u_apb_rst_sync.stage*", "u_apb_rst_core_sync.stage*", "g_station[*].u_station.g_port_reset[*].u_reset_sync.stage*"]
modes = ["func"]
reason = "each raw reset is released through a two-flop synchronizer in every top domain that must see it"

# Shift leaves scan_en free, so its capture cycle sees the same synchronizers, with the resets held high by the tester.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "dp_rst_n"]
to = ["u_core_rst_sync.stage*", "u_core_rst_apb_sync.stage*", "u_apb_rst_sync.stage*", "u_apb_rst_core_sync.stage*", "g_station[*].u_station.g_port_reset[*].u_reset_sync.stage*"]
modes = ["shift"]
reason = "in the capture cycle after shift each raw reset still reaches only its two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dp_rst_n", "dp_rb_n"]
to = ["g_port[*].u_port.core_rst_n", "g_port[*].u_port.dp_rst_n", "g_port[*].u_port.dp_rb_n"]
reason = "raw resets and ready/busy go to the hardened partition, which synchronizes them; its own sign-off checks those synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["zq_comp"]
to = ["u_zq.u_comp_sync.stage1"]
reason = "the ZQ comparator is an asynchronous pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.req_toggle", "u_apb_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.req_write", "u_apb_regs.u_bridge.req_addr", "u_apb_regs.u_bridge.req_wdata", "u_apb_regs.ack_err", "u_apb_regs.ack_rdata"]
reason = "access fields and the answer are held from before the toggle that announces them until the other side has taken them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed, so the two byte-address bits are ignored"
