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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement"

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
