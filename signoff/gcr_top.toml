include = "signoff/gcr_top.limits.toml"
design = "designs/gcr_top.json"

# The top's build folder; a trial layout is judged with -D top_build=FOLDER
[vars]
top_build = "build/top"

[files]
synth = "$top_build/synth/gcr_top.v"
def = "$top_build/results/asap7/gcr_top/base/6_final.def"
gds = "$top_build/results/asap7/gcr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gcr_lane"
lef = "build/lane/results/asap7/gcr_lane/base/gcr_lane.lef"
gds = "build/lane/results/asap7/gcr_lane/base/6_final.gds"
lib = { slow = "build/lane/results/asap7/gcr_lane/base/gcr_lane_WC.lib", fast = "build/lane/results/asap7/gcr_lane/base/gcr_lane_BC.lib", typical = "build/lane/results/asap7/gcr_lane/base/gcr_lane_TC.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement, through a lockup latch in front of each lane's scan inputs; with scan_en at 0 the lanes' scan inputs reach no register, as each lane's own equivalence run shows"

# Bumps 50 um apart on each rail, each as feed points on the M9 straps under its
# 16 um pad, written by scripts/bump_sources.py from the layout
[power]
sources.VDD = [
    ["M9", 13.600, 16.000], ["M9", 13.600, 20.000], ["M9", 13.600, 24.000], ["M9", 13.600, 28.000],
    ["M9", 13.600, 62.000], ["M9", 13.600, 66.000], ["M9", 13.600, 70.000], ["M9", 13.600, 74.000],
    ["M9", 13.600, 78.000], ["M9", 13.600, 112.000], ["M9", 13.600, 116.000], ["M9", 13.600, 120.000],
    ["M9", 13.600, 124.000], ["M9", 13.600, 128.000], ["M9", 13.600, 162.000], ["M9", 13.600, 166.000],
    ["M9", 13.600, 170.000], ["M9", 13.600, 174.000], ["M9", 13.600, 178.000], ["M9", 13.600, 212.000],
    ["M9", 13.600, 216.000], ["M9", 13.600, 220.000], ["M9", 13.600, 224.000], ["M9", 13.600, 228.000],
    ["M9", 13.600, 262.000], ["M9", 13.600, 266.000], ["M9", 13.600, 270.000], ["M9", 13.600, 274.000],
    ["M9", 13.600, 278.000], ["M9", 13.600, 312.000], ["M9", 13.600, 316.000], ["M9", 13.600, 320.000],
    ["M9", 13.600, 324.000], ["M9", 13.600, 328.000], ["M9", 13.600, 362.000], ["M9", 63.600, 16.000],
    ["M9", 63.600, 20.000], ["M9", 63.600, 24.000], ["M9", 63.600, 28.000], ["M9", 63.600, 62.000],
    ["M9", 63.600, 66.000], ["M9", 63.600, 70.000], ["M9", 63.600, 74.000], ["M9", 63.600, 78.000],
    ["M9", 63.600, 112.000], ["M9", 63.600, 116.000], ["M9", 63.600, 120.000], ["M9", 63.600, 124.000],
    ["M9", 63.600, 128.000], ["M9", 63.600, 162.000], ["M9", 63.600, 166.000], ["M9", 63.600, 170.000],
    ["M9", 63.600, 174.000], ["M9", 63.600, 178.000], ["M9", 63.600, 212.000], ["M9", 63.600, 216.000],
    ["M9", 63.600, 220.000], ["M9", 63.600, 224.000], ["M9", 63.600, 228.000], ["M9", 63.600, 262.000],
    ["M9", 63.600, 266.000], ["M9", 63.600, 270.000], ["M9", 63.600, 274.000], ["M9", 63.600, 278.000],
    ["M9", 63.600, 312.000], ["M9", 63.600, 316.000], ["M9", 63.600, 320.000], ["M9", 63.600, 324.000],
    ["M9", 63.600, 328.000], ["M9", 63.600, 362.000], ["M9", 113.600, 16.000], ["M9", 113.600, 20.000],
    ["M9", 113.600, 24.000], ["M9", 113.600, 28.000], ["M9", 113.600, 62.000], ["M9", 113.600, 66.000],
    ["M9", 113.600, 70.000], ["M9", 113.600, 74.000], ["M9", 113.600, 78.000], ["M9", 113.600, 112.000],
    ["M9", 113.600, 116.000], ["M9", 113.600, 120.000], ["M9", 113.600, 124.000], ["M9", 113.600, 128.000],
    ["M9", 113.600, 162.000], ["M9", 113.600, 166.000], ["M9", 113.600, 170.000], ["M9", 113.600, 174.000],
    ["M9", 113.600, 178.000], ["M9", 113.600, 212.000], ["M9", 113.600, 216.000], ["M9", 113.600, 220.000],
    ["M9", 113.600, 224.000], ["M9", 113.600, 228.000], ["M9", 113.600, 262.000], ["M9", 113.600, 266.000],
    ["M9", 113.600, 270.000], ["M9", 113.600, 274.000], ["M9", 113.600, 278.000], ["M9", 113.600, 312.000],
    ["M9", 113.600, 316.000], ["M9", 113.600, 320.000], ["M9", 113.600, 324.000], ["M9", 113.600, 328.000],
    ["M9", 113.600, 362.000], ["M9", 163.600, 16.000], ["M9", 163.600, 20.000], ["M9", 163.600, 24.000],
    ["M9", 163.600, 28.000], ["M9", 163.600, 62.000], ["M9", 163.600, 66.000], ["M9", 163.600, 70.000],
    ["M9", 163.600, 74.000], ["M9", 163.600, 78.000], ["M9", 163.600, 112.000], ["M9", 163.600, 116.000],
    ["M9", 163.600, 120.000], ["M9", 163.600, 124.000], ["M9", 163.600, 128.000], ["M9", 163.600, 162.000],
    ["M9", 163.600, 166.000], ["M9", 163.600, 170.000], ["M9", 163.600, 174.000], ["M9", 163.600, 178.000],
    ["M9", 163.600, 212.000], ["M9", 163.600, 216.000], ["M9", 163.600, 220.000], ["M9", 163.600, 224.000],
    ["M9", 163.600, 228.000], ["M9", 163.600, 262.000], ["M9", 163.600, 266.000], ["M9", 163.600, 270.000],
    ["M9", 163.600, 274.000], ["M9", 163.600, 278.000], ["M9", 163.600, 312.000], ["M9", 163.600, 316.000],
    ["M9", 163.600, 320.000], ["M9", 163.600, 324.000], ["M9", 163.600, 328.000], ["M9", 163.600, 362.000],
    ["M9", 213.600, 16.000], ["M9", 213.600, 20.000], ["M9", 213.600, 24.000], ["M9", 213.600, 28.000],
    ["M9", 213.600, 62.000], ["M9", 213.600, 66.000], ["M9", 213.600, 70.000], ["M9", 213.600, 74.000],
    ["M9", 213.600, 78.000], ["M9", 213.600, 112.000], ["M9", 213.600, 116.000], ["M9", 213.600, 120.000],
    ["M9", 213.600, 124.000], ["M9", 213.600, 128.000], ["M9", 213.600, 162.000], ["M9", 213.600, 166.000],
    ["M9", 213.600, 170.000], ["M9", 213.600, 174.000], ["M9", 213.600, 178.000], ["M9", 213.600, 212.000],
    ["M9", 213.600, 216.000], ["M9", 213.600, 220.000], ["M9", 213.600, 224.000], ["M9", 213.600, 228.000],
    ["M9", 213.600, 262.000], ["M9", 213.600, 266.000], ["M9", 213.600, 270.000], ["M9", 213.600, 274.000],
    ["M9", 213.600, 278.000], ["M9", 213.600, 312.000], ["M9", 213.600, 316.000], ["M9", 213.600, 320.000],
    ["M9", 213.600, 324.000], ["M9", 213.600, 328.000], ["M9", 213.600, 362.000], ["M9", 263.600, 16.000],
    ["M9", 263.600, 20.000], ["M9", 263.600, 24.000], ["M9", 263.600, 28.000], ["M9", 263.600, 62.000],
    ["M9", 263.600, 66.000], ["M9", 263.600, 70.000], ["M9", 263.600, 74.000], ["M9", 263.600, 78.000],
    ["M9", 263.600, 112.000], ["M9", 263.600, 116.000], ["M9", 263.600, 120.000], ["M9", 263.600, 124.000],
    ["M9", 263.600, 128.000], ["M9", 263.600, 162.000], ["M9", 263.600, 166.000], ["M9", 263.600, 170.000],
    ["M9", 263.600, 174.000], ["M9", 263.600, 178.000], ["M9", 263.600, 212.000], ["M9", 263.600, 216.000],
    ["M9", 263.600, 220.000], ["M9", 263.600, 224.000], ["M9", 263.600, 228.000], ["M9", 263.600, 262.000],
    ["M9", 263.600, 266.000], ["M9", 263.600, 270.000], ["M9", 263.600, 274.000], ["M9", 263.600, 278.000],
    ["M9", 263.600, 312.000], ["M9", 263.600, 316.000], ["M9", 263.600, 320.000], ["M9", 263.600, 324.000],
    ["M9", 263.600, 328.000], ["M9", 263.600, 362.000], ["M9", 313.600, 16.000], ["M9", 313.600, 20.000],
    ["M9", 313.600, 24.000], ["M9", 313.600, 28.000], ["M9", 313.600, 62.000], ["M9", 313.600, 66.000],
    ["M9", 313.600, 70.000], ["M9", 313.600, 74.000], ["M9", 313.600, 78.000], ["M9", 313.600, 112.000],
    ["M9", 313.600, 116.000], ["M9", 313.600, 120.000], ["M9", 313.600, 124.000], ["M9", 313.600, 128.000],
    ["M9", 313.600, 162.000], ["M9", 313.600, 166.000], ["M9", 313.600, 170.000], ["M9", 313.600, 174.000],
    ["M9", 313.600, 178.000], ["M9", 313.600, 212.000], ["M9", 313.600, 216.000], ["M9", 313.600, 220.000],
    ["M9", 313.600, 224.000], ["M9", 313.600, 228.000], ["M9", 313.600, 262.000], ["M9", 313.600, 266.000],
    ["M9", 313.600, 270.000], ["M9", 313.600, 274.000], ["M9", 313.600, 278.000], ["M9", 313.600, 312.000],
    ["M9", 313.600, 316.000], ["M9", 313.600, 320.000], ["M9", 313.600, 324.000], ["M9", 313.600, 328.000],
    ["M9", 313.600, 362.000], ["M9", 363.600, 16.000], ["M9", 363.600, 20.000], ["M9", 363.600, 24.000],
    ["M9", 363.600, 28.000], ["M9", 363.600, 62.000], ["M9", 363.600, 66.000], ["M9", 363.600, 70.000],
    ["M9", 363.600, 74.000], ["M9", 363.600, 78.000], ["M9", 363.600, 112.000], ["M9", 363.600, 116.000],
    ["M9", 363.600, 120.000], ["M9", 363.600, 124.000], ["M9", 363.600, 128.000], ["M9", 363.600, 162.000],
    ["M9", 363.600, 166.000], ["M9", 363.600, 170.000], ["M9", 363.600, 174.000], ["M9", 363.600, 178.000],
    ["M9", 363.600, 212.000], ["M9", 363.600, 216.000], ["M9", 363.600, 220.000], ["M9", 363.600, 224.000],
    ["M9", 363.600, 228.000], ["M9", 363.600, 262.000], ["M9", 363.600, 266.000], ["M9", 363.600, 270.000],
    ["M9", 363.600, 274.000], ["M9", 363.600, 278.000], ["M9", 363.600, 312.000], ["M9", 363.600, 316.000],
    ["M9", 363.600, 320.000], ["M9", 363.600, 324.000], ["M9", 363.600, 328.000], ["M9", 363.600, 362.000],
    ["M9", 413.600, 16.000], ["M9", 413.600, 20.000], ["M9", 413.600, 24.000], ["M9", 413.600, 28.000],
    ["M9", 413.600, 62.000], ["M9", 413.600, 66.000], ["M9", 413.600, 70.000], ["M9", 413.600, 74.000],
    ["M9", 413.600, 78.000], ["M9", 413.600, 112.000], ["M9", 413.600, 116.000], ["M9", 413.600, 120.000],
    ["M9", 413.600, 124.000], ["M9", 413.600, 128.000], ["M9", 413.600, 162.000], ["M9", 413.600, 166.000],
    ["M9", 413.600, 170.000], ["M9", 413.600, 174.000], ["M9", 413.600, 178.000], ["M9", 413.600, 212.000],
    ["M9", 413.600, 216.000], ["M9", 413.600, 220.000], ["M9", 413.600, 224.000], ["M9", 413.600, 228.000],
    ["M9", 413.600, 262.000], ["M9", 413.600, 266.000], ["M9", 413.600, 270.000], ["M9", 413.600, 274.000],
    ["M9", 413.600, 278.000], ["M9", 413.600, 312.000], ["M9", 413.600, 316.000], ["M9", 413.600, 320.000],
    ["M9", 413.600, 324.000], ["M9", 413.600, 328.000], ["M9", 413.600, 362.000], ["M9", 463.600, 16.000],
    ["M9", 463.600, 20.000], ["M9", 463.600, 24.000], ["M9", 463.600, 28.000], ["M9", 463.600, 62.000],
    ["M9", 463.600, 66.000], ["M9", 463.600, 70.000], ["M9", 463.600, 74.000], ["M9", 463.600, 78.000],
    ["M9", 463.600, 112.000], ["M9", 463.600, 116.000], ["M9", 463.600, 120.000], ["M9", 463.600, 124.000],
    ["M9", 463.600, 128.000], ["M9", 463.600, 162.000], ["M9", 463.600, 166.000], ["M9", 463.600, 170.000],
    ["M9", 463.600, 174.000], ["M9", 463.600, 178.000], ["M9", 463.600, 212.000], ["M9", 463.600, 216.000],
    ["M9", 463.600, 220.000], ["M9", 463.600, 224.000], ["M9", 463.600, 228.000], ["M9", 463.600, 262.000],
    ["M9", 463.600, 266.000], ["M9", 463.600, 270.000], ["M9", 463.600, 274.000], ["M9", 463.600, 278.000],
    ["M9", 463.600, 312.000], ["M9", 463.600, 316.000], ["M9", 463.600, 320.000], ["M9", 463.600, 324.000],
    ["M9", 463.600, 328.000], ["M9", 463.600, 362.000], ["M9", 513.600, 16.000], ["M9", 513.600, 20.000],
    ["M9", 513.600, 24.000], ["M9", 513.600, 28.000], ["M9", 513.600, 62.000], ["M9", 513.600, 66.000],
    ["M9", 513.600, 70.000], ["M9", 513.600, 74.000], ["M9", 513.600, 78.000], ["M9", 513.600, 112.000],
    ["M9", 513.600, 116.000], ["M9", 513.600, 120.000], ["M9", 513.600, 124.000], ["M9", 513.600, 128.000],
    ["M9", 513.600, 162.000], ["M9", 513.600, 166.000], ["M9", 513.600, 170.000], ["M9", 513.600, 174.000],
    ["M9", 513.600, 178.000], ["M9", 513.600, 212.000], ["M9", 513.600, 216.000], ["M9", 513.600, 220.000],
    ["M9", 513.600, 224.000], ["M9", 513.600, 228.000], ["M9", 513.600, 262.000], ["M9", 513.600, 266.000],
    ["M9", 513.600, 270.000], ["M9", 513.600, 274.000], ["M9", 513.600, 278.000], ["M9", 513.600, 312.000],
    ["M9", 513.600, 316.000], ["M9", 513.600, 320.000], ["M9", 513.600, 324.000], ["M9", 513.600, 328.000],
    ["M9", 513.600, 362.000],
]
sources.VSS = [
    ["M9", 35.400, 37.000], ["M9", 35.400, 41.000], ["M9", 35.400, 45.000], ["M9", 35.400, 49.000],
    ["M9", 35.400, 53.000], ["M9", 35.400, 87.000], ["M9", 35.400, 91.000], ["M9", 35.400, 95.000],
    ["M9", 35.400, 99.000], ["M9", 35.400, 103.000], ["M9", 35.400, 137.000], ["M9", 35.400, 141.000],
    ["M9", 35.400, 145.000], ["M9", 35.400, 149.000], ["M9", 35.400, 153.000], ["M9", 35.400, 187.000],
    ["M9", 35.400, 191.000], ["M9", 35.400, 195.000], ["M9", 35.400, 199.000], ["M9", 35.400, 203.000],
    ["M9", 35.400, 237.000], ["M9", 35.400, 241.000], ["M9", 35.400, 245.000], ["M9", 35.400, 249.000],
    ["M9", 35.400, 253.000], ["M9", 35.400, 287.000], ["M9", 35.400, 291.000], ["M9", 35.400, 295.000],
    ["M9", 35.400, 299.000], ["M9", 35.400, 303.000], ["M9", 35.400, 337.000], ["M9", 35.400, 341.000],
    ["M9", 35.400, 345.000], ["M9", 35.400, 349.000], ["M9", 35.400, 353.000], ["M9", 85.400, 37.000],
    ["M9", 85.400, 41.000], ["M9", 85.400, 45.000], ["M9", 85.400, 49.000], ["M9", 85.400, 53.000],
    ["M9", 85.400, 87.000], ["M9", 85.400, 91.000], ["M9", 85.400, 95.000], ["M9", 85.400, 99.000],
    ["M9", 85.400, 103.000], ["M9", 85.400, 137.000], ["M9", 85.400, 141.000], ["M9", 85.400, 145.000],
    ["M9", 85.400, 149.000], ["M9", 85.400, 153.000], ["M9", 85.400, 187.000], ["M9", 85.400, 191.000],
    ["M9", 85.400, 195.000], ["M9", 85.400, 199.000], ["M9", 85.400, 203.000], ["M9", 85.400, 237.000],
    ["M9", 85.400, 241.000], ["M9", 85.400, 245.000], ["M9", 85.400, 249.000], ["M9", 85.400, 253.000],
    ["M9", 85.400, 287.000], ["M9", 85.400, 291.000], ["M9", 85.400, 295.000], ["M9", 85.400, 299.000],
    ["M9", 85.400, 303.000], ["M9", 85.400, 337.000], ["M9", 85.400, 341.000], ["M9", 85.400, 345.000],
    ["M9", 85.400, 349.000], ["M9", 85.400, 353.000], ["M9", 135.400, 37.000], ["M9", 135.400, 41.000],
    ["M9", 135.400, 45.000], ["M9", 135.400, 49.000], ["M9", 135.400, 53.000], ["M9", 135.400, 87.000],
    ["M9", 135.400, 91.000], ["M9", 135.400, 95.000], ["M9", 135.400, 99.000], ["M9", 135.400, 103.000],
    ["M9", 135.400, 137.000], ["M9", 135.400, 141.000], ["M9", 135.400, 145.000], ["M9", 135.400, 149.000],
    ["M9", 135.400, 153.000], ["M9", 135.400, 187.000], ["M9", 135.400, 191.000], ["M9", 135.400, 195.000],
    ["M9", 135.400, 199.000], ["M9", 135.400, 203.000], ["M9", 135.400, 237.000], ["M9", 135.400, 241.000],
    ["M9", 135.400, 245.000], ["M9", 135.400, 249.000], ["M9", 135.400, 253.000], ["M9", 135.400, 287.000],
    ["M9", 135.400, 291.000], ["M9", 135.400, 295.000], ["M9", 135.400, 299.000], ["M9", 135.400, 303.000],
    ["M9", 135.400, 337.000], ["M9", 135.400, 341.000], ["M9", 135.400, 345.000], ["M9", 135.400, 349.000],
    ["M9", 135.400, 353.000], ["M9", 185.400, 37.000], ["M9", 185.400, 41.000], ["M9", 185.400, 45.000],
    ["M9", 185.400, 49.000], ["M9", 185.400, 53.000], ["M9", 185.400, 87.000], ["M9", 185.400, 91.000],
    ["M9", 185.400, 95.000], ["M9", 185.400, 99.000], ["M9", 185.400, 103.000], ["M9", 185.400, 137.000],
    ["M9", 185.400, 141.000], ["M9", 185.400, 145.000], ["M9", 185.400, 149.000], ["M9", 185.400, 153.000],
    ["M9", 185.400, 187.000], ["M9", 185.400, 191.000], ["M9", 185.400, 195.000], ["M9", 185.400, 199.000],
    ["M9", 185.400, 203.000], ["M9", 185.400, 237.000], ["M9", 185.400, 241.000], ["M9", 185.400, 245.000],
    ["M9", 185.400, 249.000], ["M9", 185.400, 253.000], ["M9", 185.400, 287.000], ["M9", 185.400, 291.000],
    ["M9", 185.400, 295.000], ["M9", 185.400, 299.000], ["M9", 185.400, 303.000], ["M9", 185.400, 337.000],
    ["M9", 185.400, 341.000], ["M9", 185.400, 345.000], ["M9", 185.400, 349.000], ["M9", 185.400, 353.000],
    ["M9", 235.400, 37.000], ["M9", 235.400, 41.000], ["M9", 235.400, 45.000], ["M9", 235.400, 49.000],
    ["M9", 235.400, 53.000], ["M9", 235.400, 87.000], ["M9", 235.400, 91.000], ["M9", 235.400, 95.000],
    ["M9", 235.400, 99.000], ["M9", 235.400, 103.000], ["M9", 235.400, 137.000], ["M9", 235.400, 141.000],
    ["M9", 235.400, 145.000], ["M9", 235.400, 149.000], ["M9", 235.400, 153.000], ["M9", 235.400, 187.000],
    ["M9", 235.400, 191.000], ["M9", 235.400, 195.000], ["M9", 235.400, 199.000], ["M9", 235.400, 203.000],
    ["M9", 235.400, 237.000], ["M9", 235.400, 241.000], ["M9", 235.400, 245.000], ["M9", 235.400, 249.000],
    ["M9", 235.400, 253.000], ["M9", 235.400, 287.000], ["M9", 235.400, 291.000], ["M9", 235.400, 295.000],
    ["M9", 235.400, 299.000], ["M9", 235.400, 303.000], ["M9", 235.400, 337.000], ["M9", 235.400, 341.000],
    ["M9", 235.400, 345.000], ["M9", 235.400, 349.000], ["M9", 235.400, 353.000], ["M9", 285.400, 37.000],
    ["M9", 285.400, 41.000], ["M9", 285.400, 45.000], ["M9", 285.400, 49.000], ["M9", 285.400, 53.000],
    ["M9", 285.400, 87.000], ["M9", 285.400, 91.000], ["M9", 285.400, 95.000], ["M9", 285.400, 99.000],
    ["M9", 285.400, 103.000], ["M9", 285.400, 137.000], ["M9", 285.400, 141.000], ["M9", 285.400, 145.000],
    ["M9", 285.400, 149.000], ["M9", 285.400, 153.000], ["M9", 285.400, 187.000], ["M9", 285.400, 191.000],
    ["M9", 285.400, 195.000], ["M9", 285.400, 199.000], ["M9", 285.400, 203.000], ["M9", 285.400, 237.000],
    ["M9", 285.400, 241.000], ["M9", 285.400, 245.000], ["M9", 285.400, 249.000], ["M9", 285.400, 253.000],
    ["M9", 285.400, 287.000], ["M9", 285.400, 291.000], ["M9", 285.400, 295.000], ["M9", 285.400, 299.000],
    ["M9", 285.400, 303.000], ["M9", 285.400, 337.000], ["M9", 285.400, 341.000], ["M9", 285.400, 345.000],
    ["M9", 285.400, 349.000], ["M9", 285.400, 353.000], ["M9", 335.400, 37.000], ["M9", 335.400, 41.000],
    ["M9", 335.400, 45.000], ["M9", 335.400, 49.000], ["M9", 335.400, 53.000], ["M9", 335.400, 87.000],
    ["M9", 335.400, 91.000], ["M9", 335.400, 95.000], ["M9", 335.400, 99.000], ["M9", 335.400, 103.000],
    ["M9", 335.400, 137.000], ["M9", 335.400, 141.000], ["M9", 335.400, 145.000], ["M9", 335.400, 149.000],
    ["M9", 335.400, 153.000], ["M9", 335.400, 187.000], ["M9", 335.400, 191.000], ["M9", 335.400, 195.000],
    ["M9", 335.400, 199.000], ["M9", 335.400, 203.000], ["M9", 335.400, 237.000], ["M9", 335.400, 241.000],
    ["M9", 335.400, 245.000], ["M9", 335.400, 249.000], ["M9", 335.400, 253.000], ["M9", 335.400, 287.000],
    ["M9", 335.400, 291.000], ["M9", 335.400, 295.000], ["M9", 335.400, 299.000], ["M9", 335.400, 303.000],
    ["M9", 335.400, 337.000], ["M9", 335.400, 341.000], ["M9", 335.400, 345.000], ["M9", 335.400, 349.000],
    ["M9", 335.400, 353.000], ["M9", 385.400, 37.000], ["M9", 385.400, 41.000], ["M9", 385.400, 45.000],
    ["M9", 385.400, 49.000], ["M9", 385.400, 53.000], ["M9", 385.400, 87.000], ["M9", 385.400, 91.000],
    ["M9", 385.400, 95.000], ["M9", 385.400, 99.000], ["M9", 385.400, 103.000], ["M9", 385.400, 137.000],
    ["M9", 385.400, 141.000], ["M9", 385.400, 145.000], ["M9", 385.400, 149.000], ["M9", 385.400, 153.000],
    ["M9", 385.400, 187.000], ["M9", 385.400, 191.000], ["M9", 385.400, 195.000], ["M9", 385.400, 199.000],
    ["M9", 385.400, 203.000], ["M9", 385.400, 237.000], ["M9", 385.400, 241.000], ["M9", 385.400, 245.000],
    ["M9", 385.400, 249.000], ["M9", 385.400, 253.000], ["M9", 385.400, 287.000], ["M9", 385.400, 291.000],
    ["M9", 385.400, 295.000], ["M9", 385.400, 299.000], ["M9", 385.400, 303.000], ["M9", 385.400, 337.000],
    ["M9", 385.400, 341.000], ["M9", 385.400, 345.000], ["M9", 385.400, 349.000], ["M9", 385.400, 353.000],
    ["M9", 435.400, 37.000], ["M9", 435.400, 41.000], ["M9", 435.400, 45.000], ["M9", 435.400, 49.000],
    ["M9", 435.400, 53.000], ["M9", 435.400, 87.000], ["M9", 435.400, 91.000], ["M9", 435.400, 95.000],
    ["M9", 435.400, 99.000], ["M9", 435.400, 103.000], ["M9", 435.400, 137.000], ["M9", 435.400, 141.000],
    ["M9", 435.400, 145.000], ["M9", 435.400, 149.000], ["M9", 435.400, 153.000], ["M9", 435.400, 187.000],
    ["M9", 435.400, 191.000], ["M9", 435.400, 195.000], ["M9", 435.400, 199.000], ["M9", 435.400, 203.000],
    ["M9", 435.400, 237.000], ["M9", 435.400, 241.000], ["M9", 435.400, 245.000], ["M9", 435.400, 249.000],
    ["M9", 435.400, 253.000], ["M9", 435.400, 287.000], ["M9", 435.400, 291.000], ["M9", 435.400, 295.000],
    ["M9", 435.400, 299.000], ["M9", 435.400, 303.000], ["M9", 435.400, 337.000], ["M9", 435.400, 341.000],
    ["M9", 435.400, 345.000], ["M9", 435.400, 349.000], ["M9", 435.400, 353.000], ["M9", 485.400, 37.000],
    ["M9", 485.400, 41.000], ["M9", 485.400, 45.000], ["M9", 485.400, 49.000], ["M9", 485.400, 53.000],
    ["M9", 485.400, 87.000], ["M9", 485.400, 91.000], ["M9", 485.400, 95.000], ["M9", 485.400, 99.000],
    ["M9", 485.400, 103.000], ["M9", 485.400, 137.000], ["M9", 485.400, 141.000], ["M9", 485.400, 145.000],
    ["M9", 485.400, 149.000], ["M9", 485.400, 153.000], ["M9", 485.400, 187.000], ["M9", 485.400, 191.000],
    ["M9", 485.400, 195.000], ["M9", 485.400, 199.000], ["M9", 485.400, 203.000], ["M9", 485.400, 237.000],
    ["M9", 485.400, 241.000], ["M9", 485.400, 245.000], ["M9", 485.400, 249.000], ["M9", 485.400, 253.000],
    ["M9", 485.400, 287.000], ["M9", 485.400, 291.000], ["M9", 485.400, 295.000], ["M9", 485.400, 299.000],
    ["M9", 485.400, 303.000], ["M9", 485.400, 337.000], ["M9", 485.400, 341.000], ["M9", 485.400, 345.000],
    ["M9", 485.400, 349.000], ["M9", 485.400, 353.000], ["M9", 535.400, 37.000], ["M9", 535.400, 41.000],
    ["M9", 535.400, 45.000], ["M9", 535.400, 49.000], ["M9", 535.400, 53.000], ["M9", 535.400, 87.000],
    ["M9", 535.400, 91.000], ["M9", 535.400, 95.000], ["M9", 535.400, 99.000], ["M9", 535.400, 103.000],
    ["M9", 535.400, 137.000], ["M9", 535.400, 141.000], ["M9", 535.400, 145.000], ["M9", 535.400, 149.000],
    ["M9", 535.400, 153.000], ["M9", 535.400, 187.000], ["M9", 535.400, 191.000], ["M9", 535.400, 195.000],
    ["M9", 535.400, 199.000], ["M9", 535.400, 203.000], ["M9", 535.400, 237.000], ["M9", 535.400, 241.000],
    ["M9", 535.400, 245.000], ["M9", 535.400, 249.000], ["M9", 535.400, 253.000], ["M9", 535.400, 287.000],
    ["M9", 535.400, 291.000], ["M9", 535.400, 295.000], ["M9", 535.400, 299.000], ["M9", 535.400, 303.000],
    ["M9", 535.400, 337.000], ["M9", 535.400, 341.000], ["M9", 535.400, 345.000], ["M9", 535.400, 349.000],
    ["M9", 535.400, 353.000],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock to another and in front of each lane"

[[allow]]
what = "constant_output"
names = ["m_axi_awid*", "m_axi_arid*", "m_axi_awsize*", "m_axi_arsize*", "m_axi_awburst*", "m_axi_arburst*", "m_axi_awlen*", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "AXI4 fields that the interface fixes: one ID, 32-byte beats, incrementing bursts, 128-beat page bursts and read bursts of at most 16 beats"

[[allow]]
what = "unread_input"
names = ["cmd_desc[0]", "cmd_desc[1]", "cmd_desc[2]", "cmd_desc[3]", "cmd_desc[52]", "cmd_desc[53]", "cmd_desc[54]", "cmd_desc[55]", "cmd_desc[56]", "cmd_desc[57]", "cmd_desc[58]", "cmd_desc[59]", "cmd_desc[60]", "cmd_desc[61]", "cmd_desc[62]", "cmd_desc[63]", "cmd_desc[90]", "cmd_desc[91]", "cmd_desc[92]", "cmd_desc[93]", "cmd_desc[94]", "cmd_desc[95]", "cmd_desc[112]", "cmd_desc[113]", "cmd_desc[114]", "cmd_desc[115]", "cmd_desc[116]", "cmd_desc[117]", "cmd_desc[118]", "cmd_desc[119]", "cmd_desc[120]", "cmd_desc[121]", "cmd_desc[122]", "cmd_desc[123]", "cmd_desc[124]", "cmd_desc[125]", "cmd_desc[126]", "cmd_desc[127]", "m_axi_bid*", "m_axi_rid*", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "reserved descriptor bits and the low bits of the 16-byte aligned list address; response IDs, since one ID is used; the low response bit, because SLVERR and DECERR are both errors"

# Clock-domain crossings, in the functional mode

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_command_bridge.read_gray", "u_fabric.u_command_bridge.write_gray", "u_fabric.u_read_data_bridge.read_gray", "u_fabric.u_read_data_bridge.write_gray", "u_fabric.u_read_request_bridge.read_gray", "u_fabric.u_read_request_bridge.write_gray", "u_fabric.u_record_bridge.read_gray", "u_fabric.u_record_bridge.write_gray", "u_fabric.u_write_data_bridge.read_gray", "u_fabric.u_write_data_bridge.write_gray", "u_fabric.u_write_request_bridge.read_gray", "u_fabric.u_write_request_bridge.write_gray", "u_fabric.u_write_response_bridge.read_gray", "u_fabric.u_write_response_bridge.write_gray"]
reason = "Gray-coded read and write pointers of the core-fabric bridges, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_manager.drained", "u_ring_stop.ack_toggle", "u_ring_stop.request_toggle"]
reason = "the manager's drain-done level, and the ring stop's request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n", "u_fabric.u_core_reset_fab.stage1_n", "u_fabric.u_core_reset_fab.stage2_n"]
modes = ["func"]
reason = "core reset pin: asserted asynchronously, released through the core synchronizer and the fabric side's view of the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fabric.u_fab_reset.stage1_n", "u_fabric.u_fab_reset.stage2_n", "u_fabric.u_fab_reset_core.stage1_n", "u_fabric.u_fab_reset_core.stage2_n"]
modes = ["func"]
reason = "fabric reset pin: asserted asynchronously, released through the fabric synchronizer and the core side's view of the fabric reset"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1_n", "u_ring_reset_sync.stage2_n", "u_ring_stop.u_ring_view.stage1_n", "u_ring_stop.u_ring_view.stage2_n"]
modes = ["func"]
reason = "ring reset pin: asserted asynchronously, released through the ring synchronizer and the ring stop's view of the ring reset"

[[crossing]]
scheme = "reset"
from = ["ring_stop_reset_n", "u_ring_reset_sync.stage2_n"]
modes = ["func"]
reason = "each side's synchronized reset clears the other side of the ring-to-core bridge through a synchronizer in that side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fab_n", "rst_ring_n"]
to = ["u_fabric.u_core_power_on.*", "u_fabric.u_fab_power_on.*"]
reason = "power-on detection samples the level of all three reset pins in each of the core and fabric clocks through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.answer_data", "u_ring_stop.answer_error"]
to = ["u_ring_stop.ring_out_data"]
reason = "read answer: written with the acknowledge toggle and held until the next request, put on the ring only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.reg_address", "u_ring_stop.reg_write"]
reason = "request payload: written before the request toggles and held until the acknowledge has come back, read by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_command_bridge.storage", "u_fabric.u_read_data_bridge.storage", "u_fabric.u_read_request_bridge.storage", "u_fabric.u_record_bridge.storage", "u_fabric.u_write_data_bridge.storage", "u_fabric.u_write_request_bridge.storage", "u_fabric.u_write_response_bridge.storage"]
reason = "FIFO words of the core-fabric bridges: written before the write pointer moves and read only at entries that the synchronized write pointer shows full"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan path into each lane: with scan_en at 0 no register loads a scan input, and shift mode times it on one tester clock"

# Synthesis builds the scan bypass of each reset synchronizer as a multiplexer with a consensus term,
# which the search cannot close by case analysis. With scan_mode at 0 that term never decides the
# output, so the pins reach these registers only in scan mode.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins seen through the scan bypass of their synchronizers, which is off in the functional mode"
