# The corner outline: the layout that the flow builds for it (make OUTLINE=corner eco) and its bump array
[vars]
layout = "build/corner/flow/results/asap7/moonbow_slr/eco/6_final"

[files]
synth = "build/corner/flow/synth/moonbow_slr.v"
def = "$layout.def"
gds = "$layout.gds"

# Static IR fed from the bump array proposed to the chip for this slot: one bump per rail every 51.2 um in three
# staggered rows (y 22, 66 and 110 um), three feed points along the M9 strap under each bump, the strip's density
[power]
sources.VDD = [["M9", 20.226, 16.0], ["M9", 20.226, 22.0], ["M9", 20.226, 28.0], ["M9", 71.426, 16.0], ["M9", 71.426, 22.0], ["M9", 71.426, 28.0], ["M9", 122.626, 16.0], ["M9", 122.626, 22.0], ["M9", 122.626, 28.0], ["M9", 173.826, 16.0], ["M9", 173.826, 22.0], ["M9", 173.826, 28.0], ["M9", 225.026, 16.0], ["M9", 225.026, 22.0], ["M9", 225.026, 28.0], ["M9", 45.826, 60.0], ["M9", 45.826, 66.0], ["M9", 45.826, 72.0], ["M9", 97.026, 60.0], ["M9", 97.026, 66.0], ["M9", 97.026, 72.0], ["M9", 148.226, 60.0], ["M9", 148.226, 66.0], ["M9", 148.226, 72.0], ["M9", 199.426, 60.0], ["M9", 199.426, 66.0], ["M9", 199.426, 72.0], ["M9", 250.626, 60.0], ["M9", 250.626, 66.0], ["M9", 250.626, 72.0], ["M9", 20.226, 104.0], ["M9", 20.226, 110.0], ["M9", 20.226, 116.0], ["M9", 71.426, 104.0], ["M9", 71.426, 110.0], ["M9", 71.426, 116.0], ["M9", 122.626, 104.0], ["M9", 122.626, 110.0], ["M9", 122.626, 116.0], ["M9", 173.826, 104.0], ["M9", 173.826, 110.0], ["M9", 173.826, 116.0], ["M9", 225.026, 104.0], ["M9", 225.026, 110.0], ["M9", 225.026, 116.0]]
sources.VSS = [["M9", 42.626, 16.0], ["M9", 42.626, 22.0], ["M9", 42.626, 28.0], ["M9", 93.826, 16.0], ["M9", 93.826, 22.0], ["M9", 93.826, 28.0], ["M9", 145.026, 16.0], ["M9", 145.026, 22.0], ["M9", 145.026, 28.0], ["M9", 196.226, 16.0], ["M9", 196.226, 22.0], ["M9", 196.226, 28.0], ["M9", 247.426, 16.0], ["M9", 247.426, 22.0], ["M9", 247.426, 28.0], ["M9", 17.026, 60.0], ["M9", 17.026, 66.0], ["M9", 17.026, 72.0], ["M9", 68.226, 60.0], ["M9", 68.226, 66.0], ["M9", 68.226, 72.0], ["M9", 119.426, 60.0], ["M9", 119.426, 66.0], ["M9", 119.426, 72.0], ["M9", 170.626, 60.0], ["M9", 170.626, 66.0], ["M9", 170.626, 72.0], ["M9", 221.826, 60.0], ["M9", 221.826, 66.0], ["M9", 221.826, 72.0], ["M9", 42.626, 104.0], ["M9", 42.626, 110.0], ["M9", 42.626, 116.0], ["M9", 93.826, 104.0], ["M9", 93.826, 110.0], ["M9", 93.826, 116.0], ["M9", 145.026, 104.0], ["M9", 145.026, 110.0], ["M9", 145.026, 116.0], ["M9", 196.226, 104.0], ["M9", 196.226, 110.0], ["M9", 196.226, 116.0], ["M9", 247.426, 104.0], ["M9", 247.426, 110.0], ["M9", 247.426, 116.0]]
