# Functional load: the sustained distance workload with all tiles busy.
[power]
mode = "func"
workload = "test=workload"
# Feed points: each bump's 20 um landing pad on the two M9 straps of its own
# supply under it, five points along each strap across the pad. The bumps are
# the floorplan's array on a 50 um pitch, centred on the die, VDD and VSS
# alternating; the points were listed from the floorplan's M9 straps.
sources.VDD = [
  ["M9", 29.608, 28.510], ["M9", 29.608, 32.510], ["M9", 29.608, 36.510], ["M9", 29.608, 40.510], ["M9", 29.608, 44.510], ["M9", 39.608, 28.510], ["M9", 39.608, 32.510], ["M9", 39.608, 36.510], ["M9", 39.608, 40.510], ["M9", 39.608, 44.510],
  ["M9", 129.608, 28.510], ["M9", 129.608, 32.510], ["M9", 129.608, 36.510], ["M9", 129.608, 40.510], ["M9", 129.608, 44.510], ["M9", 139.608, 28.510], ["M9", 139.608, 32.510], ["M9", 139.608, 36.510], ["M9", 139.608, 40.510], ["M9", 139.608, 44.510],
  ["M9", 229.608, 28.510], ["M9", 229.608, 32.510], ["M9", 229.608, 36.510], ["M9", 229.608, 40.510], ["M9", 229.608, 44.510], ["M9", 239.608, 28.510], ["M9", 239.608, 32.510], ["M9", 239.608, 36.510], ["M9", 239.608, 40.510], ["M9", 239.608, 44.510],
  ["M9", 329.608, 28.510], ["M9", 329.608, 32.510], ["M9", 329.608, 36.510], ["M9", 329.608, 40.510], ["M9", 329.608, 44.510], ["M9", 339.608, 28.510], ["M9", 339.608, 32.510], ["M9", 339.608, 36.510], ["M9", 339.608, 40.510], ["M9", 339.608, 44.510],
  ["M9", 429.608, 28.510], ["M9", 429.608, 32.510], ["M9", 429.608, 36.510], ["M9", 429.608, 40.510], ["M9", 429.608, 44.510], ["M9", 439.608, 28.510], ["M9", 439.608, 32.510], ["M9", 439.608, 36.510], ["M9", 439.608, 40.510], ["M9", 439.608, 44.510],
  ["M9", 529.608, 28.510], ["M9", 529.608, 32.510], ["M9", 529.608, 36.510], ["M9", 529.608, 40.510], ["M9", 529.608, 44.510], ["M9", 539.608, 28.510], ["M9", 539.608, 32.510], ["M9", 539.608, 36.510], ["M9", 539.608, 40.510], ["M9", 539.608, 44.510],
  ["M9", 79.608, 78.510], ["M9", 79.608, 82.510], ["M9", 79.608, 86.510], ["M9", 79.608, 90.510], ["M9", 79.608, 94.510], ["M9", 89.608, 78.510], ["M9", 89.608, 82.510], ["M9", 89.608, 86.510], ["M9", 89.608, 90.510], ["M9", 89.608, 94.510],
  ["M9", 179.608, 78.510], ["M9", 179.608, 82.510], ["M9", 179.608, 86.510], ["M9", 179.608, 90.510], ["M9", 179.608, 94.510], ["M9", 189.608, 78.510], ["M9", 189.608, 82.510], ["M9", 189.608, 86.510], ["M9", 189.608, 90.510], ["M9", 189.608, 94.510],
  ["M9", 279.608, 78.510], ["M9", 279.608, 82.510], ["M9", 279.608, 86.510], ["M9", 279.608, 90.510], ["M9", 279.608, 94.510], ["M9", 289.608, 78.510], ["M9", 289.608, 82.510], ["M9", 289.608, 86.510], ["M9", 289.608, 90.510], ["M9", 289.608, 94.510],
  ["M9", 379.608, 78.510], ["M9", 379.608, 82.510], ["M9", 379.608, 86.510], ["M9", 379.608, 90.510], ["M9", 379.608, 94.510], ["M9", 389.608, 78.510], ["M9", 389.608, 82.510], ["M9", 389.608, 86.510], ["M9", 389.608, 90.510], ["M9", 389.608, 94.510],
  ["M9", 479.608, 78.510], ["M9", 479.608, 82.510], ["M9", 479.608, 86.510], ["M9", 479.608, 90.510], ["M9", 479.608, 94.510], ["M9", 489.608, 78.510], ["M9", 489.608, 82.510], ["M9", 489.608, 86.510], ["M9", 489.608, 90.510], ["M9", 489.608, 94.510],
  ["M9", 579.608, 78.510], ["M9", 579.608, 82.510], ["M9", 579.608, 86.510], ["M9", 579.608, 90.510], ["M9", 579.608, 94.510], ["M9", 589.608, 78.510], ["M9", 589.608, 82.510], ["M9", 589.608, 86.510], ["M9", 589.608, 90.510], ["M9", 589.608, 94.510],
  ["M9", 29.608, 128.510], ["M9", 29.608, 132.510], ["M9", 29.608, 136.510], ["M9", 29.608, 140.510], ["M9", 29.608, 144.510], ["M9", 39.608, 128.510], ["M9", 39.608, 132.510], ["M9", 39.608, 136.510], ["M9", 39.608, 140.510], ["M9", 39.608, 144.510],
  ["M9", 129.608, 128.510], ["M9", 129.608, 132.510], ["M9", 129.608, 136.510], ["M9", 129.608, 140.510], ["M9", 129.608, 144.510], ["M9", 139.608, 128.510], ["M9", 139.608, 132.510], ["M9", 139.608, 136.510], ["M9", 139.608, 140.510], ["M9", 139.608, 144.510],
  ["M9", 229.608, 128.510], ["M9", 229.608, 132.510], ["M9", 229.608, 136.510], ["M9", 229.608, 140.510], ["M9", 229.608, 144.510], ["M9", 239.608, 128.510], ["M9", 239.608, 132.510], ["M9", 239.608, 136.510], ["M9", 239.608, 140.510], ["M9", 239.608, 144.510],
  ["M9", 329.608, 128.510], ["M9", 329.608, 132.510], ["M9", 329.608, 136.510], ["M9", 329.608, 140.510], ["M9", 329.608, 144.510], ["M9", 339.608, 128.510], ["M9", 339.608, 132.510], ["M9", 339.608, 136.510], ["M9", 339.608, 140.510], ["M9", 339.608, 144.510],
  ["M9", 429.608, 128.510], ["M9", 429.608, 132.510], ["M9", 429.608, 136.510], ["M9", 429.608, 140.510], ["M9", 429.608, 144.510], ["M9", 439.608, 128.510], ["M9", 439.608, 132.510], ["M9", 439.608, 136.510], ["M9", 439.608, 140.510], ["M9", 439.608, 144.510],
  ["M9", 529.608, 128.510], ["M9", 529.608, 132.510], ["M9", 529.608, 136.510], ["M9", 529.608, 140.510], ["M9", 529.608, 144.510], ["M9", 539.608, 128.510], ["M9", 539.608, 132.510], ["M9", 539.608, 136.510], ["M9", 539.608, 140.510], ["M9", 539.608, 144.510],
  ["M9", 79.608, 178.510], ["M9", 79.608, 182.510], ["M9", 79.608, 186.510], ["M9", 79.608, 190.510], ["M9", 79.608, 194.510], ["M9", 89.608, 178.510], ["M9", 89.608, 182.510], ["M9", 89.608, 186.510], ["M9", 89.608, 190.510], ["M9", 89.608, 194.510],
  ["M9", 179.608, 178.510], ["M9", 179.608, 182.510], ["M9", 179.608, 186.510], ["M9", 179.608, 190.510], ["M9", 179.608, 194.510], ["M9", 189.608, 178.510], ["M9", 189.608, 182.510], ["M9", 189.608, 186.510], ["M9", 189.608, 190.510], ["M9", 189.608, 194.510],
  ["M9", 279.608, 178.510], ["M9", 279.608, 182.510], ["M9", 279.608, 186.510], ["M9", 279.608, 190.510], ["M9", 279.608, 194.510], ["M9", 289.608, 178.510], ["M9", 289.608, 182.510], ["M9", 289.608, 186.510], ["M9", 289.608, 190.510], ["M9", 289.608, 194.510],
  ["M9", 379.608, 178.510], ["M9", 379.608, 182.510], ["M9", 379.608, 186.510], ["M9", 379.608, 190.510], ["M9", 379.608, 194.510], ["M9", 389.608, 178.510], ["M9", 389.608, 182.510], ["M9", 389.608, 186.510], ["M9", 389.608, 190.510], ["M9", 389.608, 194.510],
  ["M9", 479.608, 178.510], ["M9", 479.608, 182.510], ["M9", 479.608, 186.510], ["M9", 479.608, 190.510], ["M9", 479.608, 194.510], ["M9", 489.608, 178.510], ["M9", 489.608, 182.510], ["M9", 489.608, 186.510], ["M9", 489.608, 190.510], ["M9", 489.608, 194.510],
  ["M9", 579.608, 178.510], ["M9", 579.608, 182.510], ["M9", 579.608, 186.510], ["M9", 579.608, 190.510], ["M9", 579.608, 194.510], ["M9", 589.608, 178.510], ["M9", 589.608, 182.510], ["M9", 589.608, 186.510], ["M9", 589.608, 190.510], ["M9", 589.608, 194.510],
]
sources.VSS = [
  ["M9", 76.608, 28.510], ["M9", 76.608, 32.510], ["M9", 76.608, 36.510], ["M9", 76.608, 40.510], ["M9", 76.608, 44.510], ["M9", 86.608, 28.510], ["M9", 86.608, 32.510], ["M9", 86.608, 36.510], ["M9", 86.608, 40.510], ["M9", 86.608, 44.510],
  ["M9", 176.608, 28.510], ["M9", 176.608, 32.510], ["M9", 176.608, 36.510], ["M9", 176.608, 40.510], ["M9", 176.608, 44.510], ["M9", 186.608, 28.510], ["M9", 186.608, 32.510], ["M9", 186.608, 36.510], ["M9", 186.608, 40.510], ["M9", 186.608, 44.510],
  ["M9", 276.608, 28.510], ["M9", 276.608, 32.510], ["M9", 276.608, 36.510], ["M9", 276.608, 40.510], ["M9", 276.608, 44.510], ["M9", 286.608, 28.510], ["M9", 286.608, 32.510], ["M9", 286.608, 36.510], ["M9", 286.608, 40.510], ["M9", 286.608, 44.510],
  ["M9", 376.608, 28.510], ["M9", 376.608, 32.510], ["M9", 376.608, 36.510], ["M9", 376.608, 40.510], ["M9", 376.608, 44.510], ["M9", 386.608, 28.510], ["M9", 386.608, 32.510], ["M9", 386.608, 36.510], ["M9", 386.608, 40.510], ["M9", 386.608, 44.510],
  ["M9", 476.608, 28.510], ["M9", 476.608, 32.510], ["M9", 476.608, 36.510], ["M9", 476.608, 40.510], ["M9", 476.608, 44.510], ["M9", 486.608, 28.510], ["M9", 486.608, 32.510], ["M9", 486.608, 36.510], ["M9", 486.608, 40.510], ["M9", 486.608, 44.510],
  ["M9", 576.608, 28.510], ["M9", 576.608, 32.510], ["M9", 576.608, 36.510], ["M9", 576.608, 40.510], ["M9", 576.608, 44.510], ["M9", 586.608, 28.510], ["M9", 586.608, 32.510], ["M9", 586.608, 36.510], ["M9", 586.608, 40.510], ["M9", 586.608, 44.510],
  ["M9", 26.608, 78.510], ["M9", 26.608, 82.510], ["M9", 26.608, 86.510], ["M9", 26.608, 90.510], ["M9", 26.608, 94.510], ["M9", 36.608, 78.510], ["M9", 36.608, 82.510], ["M9", 36.608, 86.510], ["M9", 36.608, 90.510], ["M9", 36.608, 94.510],
  ["M9", 126.608, 78.510], ["M9", 126.608, 82.510], ["M9", 126.608, 86.510], ["M9", 126.608, 90.510], ["M9", 126.608, 94.510], ["M9", 136.608, 78.510], ["M9", 136.608, 82.510], ["M9", 136.608, 86.510], ["M9", 136.608, 90.510], ["M9", 136.608, 94.510],
  ["M9", 226.608, 78.510], ["M9", 226.608, 82.510], ["M9", 226.608, 86.510], ["M9", 226.608, 90.510], ["M9", 226.608, 94.510], ["M9", 236.608, 78.510], ["M9", 236.608, 82.510], ["M9", 236.608, 86.510], ["M9", 236.608, 90.510], ["M9", 236.608, 94.510],
  ["M9", 326.608, 78.510], ["M9", 326.608, 82.510], ["M9", 326.608, 86.510], ["M9", 326.608, 90.510], ["M9", 326.608, 94.510], ["M9", 336.608, 78.510], ["M9", 336.608, 82.510], ["M9", 336.608, 86.510], ["M9", 336.608, 90.510], ["M9", 336.608, 94.510],
  ["M9", 426.608, 78.510], ["M9", 426.608, 82.510], ["M9", 426.608, 86.510], ["M9", 426.608, 90.510], ["M9", 426.608, 94.510], ["M9", 436.608, 78.510], ["M9", 436.608, 82.510], ["M9", 436.608, 86.510], ["M9", 436.608, 90.510], ["M9", 436.608, 94.510],
  ["M9", 526.608, 78.510], ["M9", 526.608, 82.510], ["M9", 526.608, 86.510], ["M9", 526.608, 90.510], ["M9", 526.608, 94.510], ["M9", 536.608, 78.510], ["M9", 536.608, 82.510], ["M9", 536.608, 86.510], ["M9", 536.608, 90.510], ["M9", 536.608, 94.510],
  ["M9", 76.608, 128.510], ["M9", 76.608, 132.510], ["M9", 76.608, 136.510], ["M9", 76.608, 140.510], ["M9", 76.608, 144.510], ["M9", 86.608, 128.510], ["M9", 86.608, 132.510], ["M9", 86.608, 136.510], ["M9", 86.608, 140.510], ["M9", 86.608, 144.510],
  ["M9", 176.608, 128.510], ["M9", 176.608, 132.510], ["M9", 176.608, 136.510], ["M9", 176.608, 140.510], ["M9", 176.608, 144.510], ["M9", 186.608, 128.510], ["M9", 186.608, 132.510], ["M9", 186.608, 136.510], ["M9", 186.608, 140.510], ["M9", 186.608, 144.510],
  ["M9", 276.608, 128.510], ["M9", 276.608, 132.510], ["M9", 276.608, 136.510], ["M9", 276.608, 140.510], ["M9", 276.608, 144.510], ["M9", 286.608, 128.510], ["M9", 286.608, 132.510], ["M9", 286.608, 136.510], ["M9", 286.608, 140.510], ["M9", 286.608, 144.510],
  ["M9", 376.608, 128.510], ["M9", 376.608, 132.510], ["M9", 376.608, 136.510], ["M9", 376.608, 140.510], ["M9", 376.608, 144.510], ["M9", 386.608, 128.510], ["M9", 386.608, 132.510], ["M9", 386.608, 136.510], ["M9", 386.608, 140.510], ["M9", 386.608, 144.510],
  ["M9", 476.608, 128.510], ["M9", 476.608, 132.510], ["M9", 476.608, 136.510], ["M9", 476.608, 140.510], ["M9", 476.608, 144.510], ["M9", 486.608, 128.510], ["M9", 486.608, 132.510], ["M9", 486.608, 136.510], ["M9", 486.608, 140.510], ["M9", 486.608, 144.510],
  ["M9", 576.608, 128.510], ["M9", 576.608, 132.510], ["M9", 576.608, 136.510], ["M9", 576.608, 140.510], ["M9", 576.608, 144.510], ["M9", 586.608, 128.510], ["M9", 586.608, 132.510], ["M9", 586.608, 136.510], ["M9", 586.608, 140.510], ["M9", 586.608, 144.510],
  ["M9", 26.608, 178.510], ["M9", 26.608, 182.510], ["M9", 26.608, 186.510], ["M9", 26.608, 190.510], ["M9", 26.608, 194.510], ["M9", 36.608, 178.510], ["M9", 36.608, 182.510], ["M9", 36.608, 186.510], ["M9", 36.608, 190.510], ["M9", 36.608, 194.510],
  ["M9", 126.608, 178.510], ["M9", 126.608, 182.510], ["M9", 126.608, 186.510], ["M9", 126.608, 190.510], ["M9", 126.608, 194.510], ["M9", 136.608, 178.510], ["M9", 136.608, 182.510], ["M9", 136.608, 186.510], ["M9", 136.608, 190.510], ["M9", 136.608, 194.510],
  ["M9", 226.608, 178.510], ["M9", 226.608, 182.510], ["M9", 226.608, 186.510], ["M9", 226.608, 190.510], ["M9", 226.608, 194.510], ["M9", 236.608, 178.510], ["M9", 236.608, 182.510], ["M9", 236.608, 186.510], ["M9", 236.608, 190.510], ["M9", 236.608, 194.510],
  ["M9", 326.608, 178.510], ["M9", 326.608, 182.510], ["M9", 326.608, 186.510], ["M9", 326.608, 190.510], ["M9", 326.608, 194.510], ["M9", 336.608, 178.510], ["M9", 336.608, 182.510], ["M9", 336.608, 186.510], ["M9", 336.608, 190.510], ["M9", 336.608, 194.510],
  ["M9", 426.608, 178.510], ["M9", 426.608, 182.510], ["M9", 426.608, 186.510], ["M9", 426.608, 190.510], ["M9", 426.608, 194.510], ["M9", 436.608, 178.510], ["M9", 436.608, 182.510], ["M9", 436.608, 186.510], ["M9", 436.608, 190.510], ["M9", 436.608, 194.510],
  ["M9", 526.608, 178.510], ["M9", 526.608, 182.510], ["M9", 526.608, 186.510], ["M9", 526.608, 190.510], ["M9", 526.608, 194.510], ["M9", 536.608, 178.510], ["M9", 536.608, 182.510], ["M9", 536.608, 186.510], ["M9", 536.608, 190.510], ["M9", 536.608, 194.510],
]
