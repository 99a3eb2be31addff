# Feed points of the supply nets at the top's bump sites
# Written by flow/bump_sources.py from the final database
[power]
sources.VDD = [["M9", 28.14, 7.167], ["M9", 28.14, 12.5], ["M9", 28.14, 17.833], ["M9", 92.94, 32.167], ["M9", 92.94, 37.5], ["M9", 92.94, 42.833], ["M9", 28.14, 57.167], ["M9", 28.14, 62.5], ["M9", 28.14, 67.833], ["M9", 92.94, 82.167], ["M9", 92.94, 87.5], ["M9", 92.94, 92.833], ["M9", 28.14, 107.167], ["M9", 28.14, 112.5], ["M9", 28.14, 117.833], ["M9", 92.94, 132.167], ["M9", 92.94, 137.5], ["M9", 92.94, 142.833], ["M9", 28.14, 157.167], ["M9", 28.14, 162.5], ["M9", 28.14, 167.833], ["M9", 92.94, 182.167], ["M9", 92.94, 187.5], ["M9", 92.94, 192.833], ["M9", 28.14, 207.167], ["M9", 28.14, 212.5], ["M9", 28.14, 217.833], ["M9", 92.94, 232.167], ["M9", 92.94, 237.5], ["M9", 92.94, 242.833], ["M9", 28.14, 257.167], ["M9", 28.14, 262.5], ["M9", 28.14, 267.833], ["M9", 92.94, 282.167], ["M9", 92.94, 287.5], ["M9", 92.94, 292.833], ["M9", 28.14, 307.167], ["M9", 28.14, 312.5], ["M9", 28.14, 317.833], ["M9", 92.94, 332.167], ["M9", 92.94, 337.5], ["M9", 92.94, 342.833], ["M9", 28.14, 357.167], ["M9", 28.14, 362.5], ["M9", 28.14, 367.833], ["M9", 92.94, 382.167], ["M9", 92.94, 387.5], ["M9", 92.94, 392.833], ["M9", 28.14, 407.167], ["M9", 28.14, 412.5], ["M9", 28.14, 417.833], ["M9", 92.94, 432.167], ["M9", 92.94, 437.5], ["M9", 92.94, 442.833], ["M9", 28.14, 457.167], ["M9", 28.14, 462.5], ["M9", 28.14, 467.833], ["M9", 92.94, 482.167], ["M9", 92.94, 487.5], ["M9", 92.94, 492.833], ["M9", 28.14, 507.167], ["M9", 28.14, 512.5], ["M9", 28.14, 517.833], ["M9", 92.94, 532.167], ["M9", 92.94, 537.5], ["M9", 92.94, 542.833], ["M9", 28.14, 557.167], ["M9", 28.14, 562.5], ["M9", 28.14, 567.833], ["M9", 92.94, 582.167], ["M9", 92.94, 587.5], ["M9", 92.94, 592.833], ["M9", 28.14, 607.167], ["M9", 28.14, 612.5], ["M9", 28.14, 617.833]]
sources.VSS = [["M9", 90.94, 7.167], ["M9", 90.94, 12.5], ["M9", 90.94, 17.833], ["M9", 26.14, 32.167], ["M9", 26.14, 37.5], ["M9", 26.14, 42.833], ["M9", 90.94, 57.167], ["M9", 90.94, 62.5], ["M9", 90.94, 67.833], ["M9", 26.14, 82.167], ["M9", 26.14, 87.5], ["M9", 26.14, 92.833], ["M9", 90.94, 107.167], ["M9", 90.94, 112.5], ["M9", 90.94, 117.833], ["M9", 26.14, 132.167], ["M9", 26.14, 137.5], ["M9", 26.14, 142.833], ["M9", 90.94, 157.167], ["M9", 90.94, 162.5], ["M9", 90.94, 167.833], ["M9", 26.14, 182.167], ["M9", 26.14, 187.5], ["M9", 26.14, 192.833], ["M9", 90.94, 207.167], ["M9", 90.94, 212.5], ["M9", 90.94, 217.833], ["M9", 26.14, 232.167], ["M9", 26.14, 237.5], ["M9", 26.14, 242.833], ["M9", 90.94, 257.167], ["M9", 90.94, 262.5], ["M9", 90.94, 267.833], ["M9", 26.14, 282.167], ["M9", 26.14, 287.5], ["M9", 26.14, 292.833], ["M9", 90.94, 307.167], ["M9", 90.94, 312.5], ["M9", 90.94, 317.833], ["M9", 26.14, 332.167], ["M9", 26.14, 337.5], ["M9", 26.14, 342.833], ["M9", 90.94, 357.167], ["M9", 90.94, 362.5], ["M9", 90.94, 367.833], ["M9", 26.14, 382.167], ["M9", 26.14, 387.5], ["M9", 26.14, 392.833], ["M9", 90.94, 407.167], ["M9", 90.94, 412.5], ["M9", 90.94, 417.833], ["M9", 26.14, 432.167], ["M9", 26.14, 437.5], ["M9", 26.14, 442.833], ["M9", 90.94, 457.167], ["M9", 90.94, 462.5], ["M9", 90.94, 467.833], ["M9", 26.14, 482.167], ["M9", 26.14, 487.5], ["M9", 26.14, 492.833], ["M9", 90.94, 507.167], ["M9", 90.94, 512.5], ["M9", 90.94, 517.833], ["M9", 26.14, 532.167], ["M9", 26.14, 537.5], ["M9", 26.14, 542.833], ["M9", 90.94, 557.167], ["M9", 90.94, 562.5], ["M9", 90.94, 567.833], ["M9", 26.14, 582.167], ["M9", 26.14, 587.5], ["M9", 26.14, 592.833], ["M9", 90.94, 607.167], ["M9", 90.94, 612.5], ["M9", 90.94, 617.833]]
