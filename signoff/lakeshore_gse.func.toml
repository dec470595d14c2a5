# Functional load: the sustained distance workload with all tiles busy.
[power]
mode = "func"
workload = "test=workload"
# Feed points: each bump's 20 um landing pad on the two M9 straps of its own
# supply under it, five points along each strap across the pad. The bumps are
# the floorplan's array on a 50 um pitch, centred on the die, VDD and VSS
# alternating. The lists below are generated from the floorplan's M9 straps by
# scripts/bump_sources.tcl ('make bump-sources'); edit that, not the lists.
sources.VDD = [
  ["M9", 32.632, 36.070], ["M9", 32.632, 40.070], ["M9", 32.632, 44.070], ["M9", 32.632, 48.070], ["M9", 32.632, 52.070], ["M9", 42.632, 36.070], ["M9", 42.632, 40.070], ["M9", 42.632, 44.070], ["M9", 42.632, 48.070], ["M9", 42.632, 52.070],
  ["M9", 132.632, 36.070], ["M9", 132.632, 40.070], ["M9", 132.632, 44.070], ["M9", 132.632, 48.070], ["M9", 132.632, 52.070], ["M9", 142.632, 36.070], ["M9", 142.632, 40.070], ["M9", 142.632, 44.070], ["M9", 142.632, 48.070], ["M9", 142.632, 52.070],
  ["M9", 232.632, 36.070], ["M9", 232.632, 40.070], ["M9", 232.632, 44.070], ["M9", 232.632, 48.070], ["M9", 232.632, 52.070], ["M9", 242.632, 36.070], ["M9", 242.632, 40.070], ["M9", 242.632, 44.070], ["M9", 242.632, 48.070], ["M9", 242.632, 52.070],
  ["M9", 332.632, 36.070], ["M9", 332.632, 40.070], ["M9", 332.632, 44.070], ["M9", 332.632, 48.070], ["M9", 332.632, 52.070], ["M9", 342.632, 36.070], ["M9", 342.632, 40.070], ["M9", 342.632, 44.070], ["M9", 342.632, 48.070], ["M9", 342.632, 52.070],
  ["M9", 432.632, 36.070], ["M9", 432.632, 40.070], ["M9", 432.632, 44.070], ["M9", 432.632, 48.070], ["M9", 432.632, 52.070], ["M9", 442.632, 36.070], ["M9", 442.632, 40.070], ["M9", 442.632, 44.070], ["M9", 442.632, 48.070], ["M9", 442.632, 52.070],
  ["M9", 532.632, 36.070], ["M9", 532.632, 40.070], ["M9", 532.632, 44.070], ["M9", 532.632, 48.070], ["M9", 532.632, 52.070], ["M9", 542.632, 36.070], ["M9", 542.632, 40.070], ["M9", 542.632, 44.070], ["M9", 542.632, 48.070], ["M9", 542.632, 52.070],
  ["M9", 82.632, 86.070], ["M9", 82.632, 90.070], ["M9", 82.632, 94.070], ["M9", 82.632, 98.070], ["M9", 82.632, 102.070], ["M9", 92.632, 86.070], ["M9", 92.632, 90.070], ["M9", 92.632, 94.070], ["M9", 92.632, 98.070], ["M9", 92.632, 102.070],
  ["M9", 182.632, 86.070], ["M9", 182.632, 90.070], ["M9", 182.632, 94.070], ["M9", 182.632, 98.070], ["M9", 182.632, 102.070], ["M9", 192.632, 86.070], ["M9", 192.632, 90.070], ["M9", 192.632, 94.070], ["M9", 192.632, 98.070], ["M9", 192.632, 102.070],
  ["M9", 282.632, 86.070], ["M9", 282.632, 90.070], ["M9", 282.632, 94.070], ["M9", 282.632, 98.070], ["M9", 282.632, 102.070], ["M9", 292.632, 86.070], ["M9", 292.632, 90.070], ["M9", 292.632, 94.070], ["M9", 292.632, 98.070], ["M9", 292.632, 102.070],
  ["M9", 382.632, 86.070], ["M9", 382.632, 90.070], ["M9", 382.632, 94.070], ["M9", 382.632, 98.070], ["M9", 382.632, 102.070], ["M9", 392.632, 86.070], ["M9", 392.632, 90.070], ["M9", 392.632, 94.070], ["M9", 392.632, 98.070], ["M9", 392.632, 102.070],
  ["M9", 482.632, 86.070], ["M9", 482.632, 90.070], ["M9", 482.632, 94.070], ["M9", 482.632, 98.070], ["M9", 482.632, 102.070], ["M9", 492.632, 86.070], ["M9", 492.632, 90.070], ["M9", 492.632, 94.070], ["M9", 492.632, 98.070], ["M9", 492.632, 102.070],
  ["M9", 582.632, 86.070], ["M9", 582.632, 90.070], ["M9", 582.632, 94.070], ["M9", 582.632, 98.070], ["M9", 582.632, 102.070], ["M9", 592.632, 86.070], ["M9", 592.632, 90.070], ["M9", 592.632, 94.070], ["M9", 592.632, 98.070], ["M9", 592.632, 102.070],
  ["M9", 32.632, 136.070], ["M9", 32.632, 140.070], ["M9", 32.632, 144.070], ["M9", 32.632, 148.070], ["M9", 32.632, 152.070], ["M9", 42.632, 136.070], ["M9", 42.632, 140.070], ["M9", 42.632, 144.070], ["M9", 42.632, 148.070], ["M9", 42.632, 152.070],
  ["M9", 132.632, 136.070], ["M9", 132.632, 140.070], ["M9", 132.632, 144.070], ["M9", 132.632, 148.070], ["M9", 132.632, 152.070], ["M9", 142.632, 136.070], ["M9", 142.632, 140.070], ["M9", 142.632, 144.070], ["M9", 142.632, 148.070], ["M9", 142.632, 152.070],
  ["M9", 232.632, 136.070], ["M9", 232.632, 140.070], ["M9", 232.632, 144.070], ["M9", 232.632, 148.070], ["M9", 232.632, 152.070], ["M9", 242.632, 136.070], ["M9", 242.632, 140.070], ["M9", 242.632, 144.070], ["M9", 242.632, 148.070], ["M9", 242.632, 152.070],
  ["M9", 332.632, 136.070], ["M9", 332.632, 140.070], ["M9", 332.632, 144.070], ["M9", 332.632, 148.070], ["M9", 332.632, 152.070], ["M9", 342.632, 136.070], ["M9", 342.632, 140.070], ["M9", 342.632, 144.070], ["M9", 342.632, 148.070], ["M9", 342.632, 152.070],
  ["M9", 432.632, 136.070], ["M9", 432.632, 140.070], ["M9", 432.632, 144.070], ["M9", 432.632, 148.070], ["M9", 432.632, 152.070], ["M9", 442.632, 136.070], ["M9", 442.632, 140.070], ["M9", 442.632, 144.070], ["M9", 442.632, 148.070], ["M9", 442.632, 152.070],
  ["M9", 532.632, 136.070], ["M9", 532.632, 140.070], ["M9", 532.632, 144.070], ["M9", 532.632, 148.070], ["M9", 532.632, 152.070], ["M9", 542.632, 136.070], ["M9", 542.632, 140.070], ["M9", 542.632, 144.070], ["M9", 542.632, 148.070], ["M9", 542.632, 152.070],
  ["M9", 82.632, 186.070], ["M9", 82.632, 190.070], ["M9", 82.632, 194.070], ["M9", 82.632, 198.070], ["M9", 82.632, 202.070], ["M9", 92.632, 186.070], ["M9", 92.632, 190.070], ["M9", 92.632, 194.070], ["M9", 92.632, 198.070], ["M9", 92.632, 202.070],
  ["M9", 182.632, 186.070], ["M9", 182.632, 190.070], ["M9", 182.632, 194.070], ["M9", 182.632, 198.070], ["M9", 182.632, 202.070], ["M9", 192.632, 186.070], ["M9", 192.632, 190.070], ["M9", 192.632, 194.070], ["M9", 192.632, 198.070], ["M9", 192.632, 202.070],
  ["M9", 282.632, 186.070], ["M9", 282.632, 190.070], ["M9", 282.632, 194.070], ["M9", 282.632, 198.070], ["M9", 282.632, 202.070], ["M9", 292.632, 186.070], ["M9", 292.632, 190.070], ["M9", 292.632, 194.070], ["M9", 292.632, 198.070], ["M9", 292.632, 202.070],
  ["M9", 382.632, 186.070], ["M9", 382.632, 190.070], ["M9", 382.632, 194.070], ["M9", 382.632, 198.070], ["M9", 382.632, 202.070], ["M9", 392.632, 186.070], ["M9", 392.632, 190.070], ["M9", 392.632, 194.070], ["M9", 392.632, 198.070], ["M9", 392.632, 202.070],
  ["M9", 482.632, 186.070], ["M9", 482.632, 190.070], ["M9", 482.632, 194.070], ["M9", 482.632, 198.070], ["M9", 482.632, 202.070], ["M9", 492.632, 186.070], ["M9", 492.632, 190.070], ["M9", 492.632, 194.070], ["M9", 492.632, 198.070], ["M9", 492.632, 202.070],
  ["M9", 582.632, 186.070], ["M9", 582.632, 190.070], ["M9", 582.632, 194.070], ["M9", 582.632, 198.070], ["M9", 582.632, 202.070], ["M9", 592.632, 186.070], ["M9", 592.632, 190.070], ["M9", 592.632, 194.070], ["M9", 592.632, 198.070], ["M9", 592.632, 202.070],
]
sources.VSS = [
  ["M9", 79.632, 36.070], ["M9", 79.632, 40.070], ["M9", 79.632, 44.070], ["M9", 79.632, 48.070], ["M9", 79.632, 52.070], ["M9", 89.632, 36.070], ["M9", 89.632, 40.070], ["M9", 89.632, 44.070], ["M9", 89.632, 48.070], ["M9", 89.632, 52.070],
  ["M9", 179.632, 36.070], ["M9", 179.632, 40.070], ["M9", 179.632, 44.070], ["M9", 179.632, 48.070], ["M9", 179.632, 52.070], ["M9", 189.632, 36.070], ["M9", 189.632, 40.070], ["M9", 189.632, 44.070], ["M9", 189.632, 48.070], ["M9", 189.632, 52.070],
  ["M9", 279.632, 36.070], ["M9", 279.632, 40.070], ["M9", 279.632, 44.070], ["M9", 279.632, 48.070], ["M9", 279.632, 52.070], ["M9", 289.632, 36.070], ["M9", 289.632, 40.070], ["M9", 289.632, 44.070], ["M9", 289.632, 48.070], ["M9", 289.632, 52.070],
  ["M9", 379.632, 36.070], ["M9", 379.632, 40.070], ["M9", 379.632, 44.070], ["M9", 379.632, 48.070], ["M9", 379.632, 52.070], ["M9", 389.632, 36.070], ["M9", 389.632, 40.070], ["M9", 389.632, 44.070], ["M9", 389.632, 48.070], ["M9", 389.632, 52.070],
  ["M9", 479.632, 36.070], ["M9", 479.632, 40.070], ["M9", 479.632, 44.070], ["M9", 479.632, 48.070], ["M9", 479.632, 52.070], ["M9", 489.632, 36.070], ["M9", 489.632, 40.070], ["M9", 489.632, 44.070], ["M9", 489.632, 48.070], ["M9", 489.632, 52.070],
  ["M9", 579.632, 36.070], ["M9", 579.632, 40.070], ["M9", 579.632, 44.070], ["M9", 579.632, 48.070], ["M9", 579.632, 52.070], ["M9", 589.632, 36.070], ["M9", 589.632, 40.070], ["M9", 589.632, 44.070], ["M9", 589.632, 48.070], ["M9", 589.632, 52.070],
  ["M9", 29.632, 86.070], ["M9", 29.632, 90.070], ["M9", 29.632, 94.070], ["M9", 29.632, 98.070], ["M9", 29.632, 102.070], ["M9", 39.632, 86.070], ["M9", 39.632, 90.070], ["M9", 39.632, 94.070], ["M9", 39.632, 98.070], ["M9", 39.632, 102.070],
  ["M9", 129.632, 86.070], ["M9", 129.632, 90.070], ["M9", 129.632, 94.070], ["M9", 129.632, 98.070], ["M9", 129.632, 102.070], ["M9", 139.632, 86.070], ["M9", 139.632, 90.070], ["M9", 139.632, 94.070], ["M9", 139.632, 98.070], ["M9", 139.632, 102.070],
  ["M9", 229.632, 86.070], ["M9", 229.632, 90.070], ["M9", 229.632, 94.070], ["M9", 229.632, 98.070], ["M9", 229.632, 102.070], ["M9", 239.632, 86.070], ["M9", 239.632, 90.070], ["M9", 239.632, 94.070], ["M9", 239.632, 98.070], ["M9", 239.632, 102.070],
  ["M9", 329.632, 86.070], ["M9", 329.632, 90.070], ["M9", 329.632, 94.070], ["M9", 329.632, 98.070], ["M9", 329.632, 102.070], ["M9", 339.632, 86.070], ["M9", 339.632, 90.070], ["M9", 339.632, 94.070], ["M9", 339.632, 98.070], ["M9", 339.632, 102.070],
  ["M9", 429.632, 86.070], ["M9", 429.632, 90.070], ["M9", 429.632, 94.070], ["M9", 429.632, 98.070], ["M9", 429.632, 102.070], ["M9", 439.632, 86.070], ["M9", 439.632, 90.070], ["M9", 439.632, 94.070], ["M9", 439.632, 98.070], ["M9", 439.632, 102.070],
  ["M9", 529.632, 86.070], ["M9", 529.632, 90.070], ["M9", 529.632, 94.070], ["M9", 529.632, 98.070], ["M9", 529.632, 102.070], ["M9", 539.632, 86.070], ["M9", 539.632, 90.070], ["M9", 539.632, 94.070], ["M9", 539.632, 98.070], ["M9", 539.632, 102.070],
  ["M9", 79.632, 136.070], ["M9", 79.632, 140.070], ["M9", 79.632, 144.070], ["M9", 79.632, 148.070], ["M9", 79.632, 152.070], ["M9", 89.632, 136.070], ["M9", 89.632, 140.070], ["M9", 89.632, 144.070], ["M9", 89.632, 148.070], ["M9", 89.632, 152.070],
  ["M9", 179.632, 136.070], ["M9", 179.632, 140.070], ["M9", 179.632, 144.070], ["M9", 179.632, 148.070], ["M9", 179.632, 152.070], ["M9", 189.632, 136.070], ["M9", 189.632, 140.070], ["M9", 189.632, 144.070], ["M9", 189.632, 148.070], ["M9", 189.632, 152.070],
  ["M9", 279.632, 136.070], ["M9", 279.632, 140.070], ["M9", 279.632, 144.070], ["M9", 279.632, 148.070], ["M9", 279.632, 152.070], ["M9", 289.632, 136.070], ["M9", 289.632, 140.070], ["M9", 289.632, 144.070], ["M9", 289.632, 148.070], ["M9", 289.632, 152.070],
  ["M9", 379.632, 136.070], ["M9", 379.632, 140.070], ["M9", 379.632, 144.070], ["M9", 379.632, 148.070], ["M9", 379.632, 152.070], ["M9", 389.632, 136.070], ["M9", 389.632, 140.070], ["M9", 389.632, 144.070], ["M9", 389.632, 148.070], ["M9", 389.632, 152.070],
  ["M9", 479.632, 136.070], ["M9", 479.632, 140.070], ["M9", 479.632, 144.070], ["M9", 479.632, 148.070], ["M9", 479.632, 152.070], ["M9", 489.632, 136.070], ["M9", 489.632, 140.070], ["M9", 489.632, 144.070], ["M9", 489.632, 148.070], ["M9", 489.632, 152.070],
  ["M9", 579.632, 136.070], ["M9", 579.632, 140.070], ["M9", 579.632, 144.070], ["M9", 579.632, 148.070], ["M9", 579.632, 152.070], ["M9", 589.632, 136.070], ["M9", 589.632, 140.070], ["M9", 589.632, 144.070], ["M9", 589.632, 148.070], ["M9", 589.632, 152.070],
  ["M9", 29.632, 186.070], ["M9", 29.632, 190.070], ["M9", 29.632, 194.070], ["M9", 29.632, 198.070], ["M9", 29.632, 202.070], ["M9", 39.632, 186.070], ["M9", 39.632, 190.070], ["M9", 39.632, 194.070], ["M9", 39.632, 198.070], ["M9", 39.632, 202.070],
  ["M9", 129.632, 186.070], ["M9", 129.632, 190.070], ["M9", 129.632, 194.070], ["M9", 129.632, 198.070], ["M9", 129.632, 202.070], ["M9", 139.632, 186.070], ["M9", 139.632, 190.070], ["M9", 139.632, 194.070], ["M9", 139.632, 198.070], ["M9", 139.632, 202.070],
  ["M9", 229.632, 186.070], ["M9", 229.632, 190.070], ["M9", 229.632, 194.070], ["M9", 229.632, 198.070], ["M9", 229.632, 202.070], ["M9", 239.632, 186.070], ["M9", 239.632, 190.070], ["M9", 239.632, 194.070], ["M9", 239.632, 198.070], ["M9", 239.632, 202.070],
  ["M9", 329.632, 186.070], ["M9", 329.632, 190.070], ["M9", 329.632, 194.070], ["M9", 329.632, 198.070], ["M9", 329.632, 202.070], ["M9", 339.632, 186.070], ["M9", 339.632, 190.070], ["M9", 339.632, 194.070], ["M9", 339.632, 198.070], ["M9", 339.632, 202.070],
  ["M9", 429.632, 186.070], ["M9", 429.632, 190.070], ["M9", 429.632, 194.070], ["M9", 429.632, 198.070], ["M9", 429.632, 202.070], ["M9", 439.632, 186.070], ["M9", 439.632, 190.070], ["M9", 439.632, 194.070], ["M9", 439.632, 198.070], ["M9", 439.632, 202.070],
  ["M9", 529.632, 186.070], ["M9", 529.632, 190.070], ["M9", 529.632, 194.070], ["M9", 529.632, 198.070], ["M9", 529.632, 202.070], ["M9", 539.632, 186.070], ["M9", 539.632, 190.070], ["M9", 539.632, 194.070], ["M9", 539.632, 198.070], ["M9", 539.632, 202.070],
]
