# The strip outline: the layout that the flow builds (make eco), release 1.3's footprint and the strip's bump array
[vars]
layout = "build/flow/results/asap7/moonbow_slr/eco/6_final"

[files]
synth = "build/flow/synth/moonbow_slr.v"
def = "$layout.def"
gds = "$layout.gds"

# The footprint of release 1.3, which the chip has planned around: ports, pin shapes, pin order and outline. The start
# is release 1.3's layout rebuilt at its commit (make release-1.3), from which flow/footprint.def was generated.
[frozen]
start = "build/release_1_3/build/flow/results/asap7/moonbow_slr/release_1_3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Static IR fed from a bump array proposed to the chip: one bump per rail every 51.2 um in two staggered rows
# (y 22 and 66 um), three feed points along the M9 strap under each bump
[power]
sources.VDD = [["M9", 20.226, 16.0], ["M9", 20.226, 22.0], ["M9", 20.226, 28.0], ["M9", 71.426, 16.0], ["M9", 71.426, 22.0], ["M9", 71.426, 28.0], ["M9", 122.626, 16.0], ["M9", 122.626, 22.0], ["M9", 122.626, 28.0], ["M9", 173.826, 16.0], ["M9", 173.826, 22.0], ["M9", 173.826, 28.0], ["M9", 225.026, 16.0], ["M9", 225.026, 22.0], ["M9", 225.026, 28.0], ["M9", 276.226, 16.0], ["M9", 276.226, 22.0], ["M9", 276.226, 28.0], ["M9", 327.426, 16.0], ["M9", 327.426, 22.0], ["M9", 327.426, 28.0], ["M9", 378.626, 16.0], ["M9", 378.626, 22.0], ["M9", 378.626, 28.0], ["M9", 45.826, 60.0], ["M9", 45.826, 66.0], ["M9", 45.826, 72.0], ["M9", 97.026, 60.0], ["M9", 97.026, 66.0], ["M9", 97.026, 72.0], ["M9", 148.226, 60.0], ["M9", 148.226, 66.0], ["M9", 148.226, 72.0], ["M9", 199.426, 60.0], ["M9", 199.426, 66.0], ["M9", 199.426, 72.0], ["M9", 250.626, 60.0], ["M9", 250.626, 66.0], ["M9", 250.626, 72.0], ["M9", 301.826, 60.0], ["M9", 301.826, 66.0], ["M9", 301.826, 72.0], ["M9", 353.026, 60.0], ["M9", 353.026, 66.0], ["M9", 353.026, 72.0]]
sources.VSS = [["M9", 42.626, 16.0], ["M9", 42.626, 22.0], ["M9", 42.626, 28.0], ["M9", 93.826, 16.0], ["M9", 93.826, 22.0], ["M9", 93.826, 28.0], ["M9", 145.026, 16.0], ["M9", 145.026, 22.0], ["M9", 145.026, 28.0], ["M9", 196.226, 16.0], ["M9", 196.226, 22.0], ["M9", 196.226, 28.0], ["M9", 247.426, 16.0], ["M9", 247.426, 22.0], ["M9", 247.426, 28.0], ["M9", 298.626, 16.0], ["M9", 298.626, 22.0], ["M9", 298.626, 28.0], ["M9", 349.826, 16.0], ["M9", 349.826, 22.0], ["M9", 349.826, 28.0], ["M9", 17.026, 60.0], ["M9", 17.026, 66.0], ["M9", 17.026, 72.0], ["M9", 68.226, 60.0], ["M9", 68.226, 66.0], ["M9", 68.226, 72.0], ["M9", 119.426, 60.0], ["M9", 119.426, 66.0], ["M9", 119.426, 72.0], ["M9", 170.626, 60.0], ["M9", 170.626, 66.0], ["M9", 170.626, 72.0], ["M9", 221.826, 60.0], ["M9", 221.826, 66.0], ["M9", 221.826, 72.0], ["M9", 273.026, 60.0], ["M9", 273.026, 66.0], ["M9", 273.026, 72.0], ["M9", 324.226, 60.0], ["M9", 324.226, 66.0], ["M9", 324.226, 72.0], ["M9", 375.426, 60.0], ["M9", 375.426, 66.0], ["M9", 375.426, 72.0]]
