# Feed points of the supply nets at the top's bump sites
# Written by flow/bump_sources.py from the final database
[power]
sources.VDD = [["M9", 30.94, 7.167], ["M9", 30.94, 12.5], ["M9", 30.94, 17.833], ["M9", 25.54, 7.167], ["M9", 25.54, 12.5], ["M9", 25.54, 17.833], ["M9", 20.14, 7.167], ["M9", 20.14, 12.5], ["M9", 20.14, 17.833], ["M9", 90.34, 32.167], ["M9", 90.34, 37.5], ["M9", 90.34, 42.833], ["M9", 84.94, 32.167], ["M9", 84.94, 37.5], ["M9", 84.94, 42.833], ["M9", 79.54, 32.167], ["M9", 79.54, 37.5], ["M9", 79.54, 42.833], ["M9", 30.94, 57.167], ["M9", 30.94, 62.5], ["M9", 30.94, 67.833], ["M9", 25.54, 57.167], ["M9", 25.54, 62.5], ["M9", 25.54, 67.833], ["M9", 20.14, 57.167], ["M9", 20.14, 62.5], ["M9", 20.14, 67.833], ["M9", 90.34, 82.167], ["M9", 90.34, 87.5], ["M9", 90.34, 92.833], ["M9", 84.94, 82.167], ["M9", 84.94, 87.5], ["M9", 84.94, 92.833], ["M9", 79.54, 82.167], ["M9", 79.54, 87.5], ["M9", 79.54, 92.833], ["M9", 30.94, 107.167], ["M9", 30.94, 112.5], ["M9", 30.94, 117.833], ["M9", 25.54, 107.167], ["M9", 25.54, 112.5], ["M9", 25.54, 117.833], ["M9", 20.14, 107.167], ["M9", 20.14, 112.5], ["M9", 20.14, 117.833], ["M9", 90.34, 132.167], ["M9", 90.34, 137.5], ["M9", 90.34, 142.833], ["M9", 84.94, 132.167], ["M9", 84.94, 137.5], ["M9", 84.94, 142.833], ["M9", 79.54, 132.167], ["M9", 79.54, 137.5], ["M9", 79.54, 142.833], ["M9", 30.94, 157.167], ["M9", 30.94, 162.5], ["M9", 30.94, 167.833], ["M9", 25.54, 157.167], ["M9", 25.54, 162.5], ["M9", 25.54, 167.833], ["M9", 20.14, 157.167], ["M9", 20.14, 162.5], ["M9", 20.14, 167.833], ["M9", 90.34, 182.167], ["M9", 90.34, 187.5], ["M9", 90.34, 192.833], ["M9", 84.94, 182.167], ["M9", 84.94, 187.5], ["M9", 84.94, 192.833], ["M9", 79.54, 182.167], ["M9", 79.54, 187.5], ["M9", 79.54, 192.833], ["M9", 30.94, 207.167], ["M9", 30.94, 212.5], ["M9", 30.94, 217.833], ["M9", 25.54, 207.167], ["M9", 25.54, 212.5], ["M9", 25.54, 217.833], ["M9", 20.14, 207.167], ["M9", 20.14, 212.5], ["M9", 20.14, 217.833], ["M9", 90.34, 232.167], ["M9", 90.34, 237.5], ["M9", 90.34, 242.833], ["M9", 84.94, 232.167], ["M9", 84.94, 237.5], ["M9", 84.94, 242.833], ["M9", 79.54, 232.167], ["M9", 79.54, 237.5], ["M9", 79.54, 242.833], ["M9", 30.94, 257.167], ["M9", 30.94, 262.5], ["M9", 30.94, 267.833], ["M9", 25.54, 257.167], ["M9", 25.54, 262.5], ["M9", 25.54, 267.833], ["M9", 20.14, 257.167], ["M9", 20.14, 262.5], ["M9", 20.14, 267.833], ["M9", 90.34, 282.167], ["M9", 90.34, 287.5], ["M9", 90.34, 292.833], ["M9", 84.94, 282.167], ["M9", 84.94, 287.5], ["M9", 84.94, 292.833], ["M9", 79.54, 282.167], ["M9", 79.54, 287.5], ["M9", 79.54, 292.833], ["M9", 30.94, 307.167], ["M9", 30.94, 312.5], ["M9", 30.94, 317.833], ["M9", 25.54, 307.167], ["M9", 25.54, 312.5], ["M9", 25.54, 317.833], ["M9", 20.14, 307.167], ["M9", 20.14, 312.5], ["M9", 20.14, 317.833], ["M9", 90.34, 332.167], ["M9", 90.34, 337.5], ["M9", 90.34, 342.833], ["M9", 84.94, 332.167], ["M9", 84.94, 337.5], ["M9", 84.94, 342.833], ["M9", 79.54, 332.167], ["M9", 79.54, 337.5], ["M9", 79.54, 342.833], ["M9", 30.94, 357.167], ["M9", 30.94, 362.5], ["M9", 30.94, 367.833], ["M9", 25.54, 357.167], ["M9", 25.54, 362.5], ["M9", 25.54, 367.833], ["M9", 20.14, 357.167], ["M9", 20.14, 362.5], ["M9", 20.14, 367.833], ["M9", 90.34, 382.167], ["M9", 90.34, 387.5], ["M9", 90.34, 392.833], ["M9", 84.94, 382.167], ["M9", 84.94, 387.5], ["M9", 84.94, 392.833], ["M9", 79.54, 382.167], ["M9", 79.54, 387.5], ["M9", 79.54, 392.833], ["M9", 30.94, 407.167], ["M9", 30.94, 412.5], ["M9", 30.94, 417.833], ["M9", 25.54, 407.167], ["M9", 25.54, 412.5], ["M9", 25.54, 417.833], ["M9", 20.14, 407.167], ["M9", 20.14, 412.5], ["M9", 20.14, 417.833], ["M9", 90.34, 432.167], ["M9", 90.34, 437.5], ["M9", 90.34, 442.833], ["M9", 84.94, 432.167], ["M9", 84.94, 437.5], ["M9", 84.94, 442.833], ["M9", 79.54, 432.167], ["M9", 79.54, 437.5], ["M9", 79.54, 442.833], ["M9", 30.94, 457.167], ["M9", 30.94, 462.5], ["M9", 30.94, 467.833], ["M9", 25.54, 457.167], ["M9", 25.54, 462.5], ["M9", 25.54, 467.833], ["M9", 20.14, 457.167], ["M9", 20.14, 462.5], ["M9", 20.14, 467.833], ["M9", 90.34, 482.167], ["M9", 90.34, 487.5], ["M9", 90.34, 492.833], ["M9", 84.94, 482.167], ["M9", 84.94, 487.5], ["M9", 84.94, 492.833], ["M9", 79.54, 482.167], ["M9", 79.54, 487.5], ["M9", 79.54, 492.833], ["M9", 30.94, 507.167], ["M9", 30.94, 512.5], ["M9", 30.94, 517.833], ["M9", 25.54, 507.167], ["M9", 25.54, 512.5], ["M9", 25.54, 517.833], ["M9", 20.14, 507.167], ["M9", 20.14, 512.5], ["M9", 20.14, 517.833], ["M9", 90.34, 532.167], ["M9", 90.34, 537.5], ["M9", 90.34, 542.833], ["M9", 84.94, 532.167], ["M9", 84.94, 537.5], ["M9", 84.94, 542.833], ["M9", 79.54, 532.167], ["M9", 79.54, 537.5], ["M9", 79.54, 542.833], ["M9", 30.94, 557.167], ["M9", 30.94, 562.5], ["M9", 30.94, 567.833], ["M9", 25.54, 557.167], ["M9", 25.54, 562.5], ["M9", 25.54, 567.833], ["M9", 20.14, 557.167], ["M9", 20.14, 562.5], ["M9", 20.14, 567.833], ["M9", 90.34, 582.167], ["M9", 90.34, 587.5], ["M9", 90.34, 592.833], ["M9", 84.94, 582.167], ["M9", 84.94, 587.5], ["M9", 84.94, 592.833], ["M9", 79.54, 582.167], ["M9", 79.54, 587.5], ["M9", 79.54, 592.833], ["M9", 30.94, 607.167], ["M9", 30.94, 612.5], ["M9", 30.94, 617.833], ["M9", 25.54, 607.167], ["M9", 25.54, 612.5], ["M9", 25.54, 617.833], ["M9", 20.14, 607.167], ["M9", 20.14, 612.5], ["M9", 20.14, 617.833]]
sources.VSS = [["M9", 87.94, 7.167], ["M9", 87.94, 12.5], ["M9", 87.94, 17.833], ["M9", 82.54, 7.167], ["M9", 82.54, 12.5], ["M9", 82.54, 17.833], ["M9", 77.14, 7.167], ["M9", 77.14, 12.5], ["M9", 77.14, 17.833], ["M9", 33.94, 32.167], ["M9", 33.94, 37.5], ["M9", 33.94, 42.833], ["M9", 28.54, 32.167], ["M9", 28.54, 37.5], ["M9", 28.54, 42.833], ["M9", 23.14, 32.167], ["M9", 23.14, 37.5], ["M9", 23.14, 42.833], ["M9", 87.94, 57.167], ["M9", 87.94, 62.5], ["M9", 87.94, 67.833], ["M9", 82.54, 57.167], ["M9", 82.54, 62.5], ["M9", 82.54, 67.833], ["M9", 77.14, 57.167], ["M9", 77.14, 62.5], ["M9", 77.14, 67.833], ["M9", 33.94, 82.167], ["M9", 33.94, 87.5], ["M9", 33.94, 92.833], ["M9", 28.54, 82.167], ["M9", 28.54, 87.5], ["M9", 28.54, 92.833], ["M9", 23.14, 82.167], ["M9", 23.14, 87.5], ["M9", 23.14, 92.833], ["M9", 87.94, 107.167], ["M9", 87.94, 112.5], ["M9", 87.94, 117.833], ["M9", 82.54, 107.167], ["M9", 82.54, 112.5], ["M9", 82.54, 117.833], ["M9", 77.14, 107.167], ["M9", 77.14, 112.5], ["M9", 77.14, 117.833], ["M9", 33.94, 132.167], ["M9", 33.94, 137.5], ["M9", 33.94, 142.833], ["M9", 28.54, 132.167], ["M9", 28.54, 137.5], ["M9", 28.54, 142.833], ["M9", 23.14, 132.167], ["M9", 23.14, 137.5], ["M9", 23.14, 142.833], ["M9", 87.94, 157.167], ["M9", 87.94, 162.5], ["M9", 87.94, 167.833], ["M9", 82.54, 157.167], ["M9", 82.54, 162.5], ["M9", 82.54, 167.833], ["M9", 77.14, 157.167], ["M9", 77.14, 162.5], ["M9", 77.14, 167.833], ["M9", 33.94, 182.167], ["M9", 33.94, 187.5], ["M9", 33.94, 192.833], ["M9", 28.54, 182.167], ["M9", 28.54, 187.5], ["M9", 28.54, 192.833], ["M9", 23.14, 182.167], ["M9", 23.14, 187.5], ["M9", 23.14, 192.833], ["M9", 87.94, 207.167], ["M9", 87.94, 212.5], ["M9", 87.94, 217.833], ["M9", 82.54, 207.167], ["M9", 82.54, 212.5], ["M9", 82.54, 217.833], ["M9", 77.14, 207.167], ["M9", 77.14, 212.5], ["M9", 77.14, 217.833], ["M9", 33.94, 232.167], ["M9", 33.94, 237.5], ["M9", 33.94, 242.833], ["M9", 28.54, 232.167], ["M9", 28.54, 237.5], ["M9", 28.54, 242.833], ["M9", 23.14, 232.167], ["M9", 23.14, 237.5], ["M9", 23.14, 242.833], ["M9", 87.94, 257.167], ["M9", 87.94, 262.5], ["M9", 87.94, 267.833], ["M9", 82.54, 257.167], ["M9", 82.54, 262.5], ["M9", 82.54, 267.833], ["M9", 77.14, 257.167], ["M9", 77.14, 262.5], ["M9", 77.14, 267.833], ["M9", 33.94, 282.167], ["M9", 33.94, 287.5], ["M9", 33.94, 292.833], ["M9", 28.54, 282.167], ["M9", 28.54, 287.5], ["M9", 28.54, 292.833], ["M9", 23.14, 282.167], ["M9", 23.14, 287.5], ["M9", 23.14, 292.833], ["M9", 87.94, 307.167], ["M9", 87.94, 312.5], ["M9", 87.94, 317.833], ["M9", 82.54, 307.167], ["M9", 82.54, 312.5], ["M9", 82.54, 317.833], ["M9", 77.14, 307.167], ["M9", 77.14, 312.5], ["M9", 77.14, 317.833], ["M9", 33.94, 332.167], ["M9", 33.94, 337.5], ["M9", 33.94, 342.833], ["M9", 28.54, 332.167], ["M9", 28.54, 337.5], ["M9", 28.54, 342.833], ["M9", 23.14, 332.167], ["M9", 23.14, 337.5], ["M9", 23.14, 342.833], ["M9", 87.94, 357.167], ["M9", 87.94, 362.5], ["M9", 87.94, 367.833], ["M9", 82.54, 357.167], ["M9", 82.54, 362.5], ["M9", 82.54, 367.833], ["M9", 77.14, 357.167], ["M9", 77.14, 362.5], ["M9", 77.14, 367.833], ["M9", 33.94, 382.167], ["M9", 33.94, 387.5], ["M9", 33.94, 392.833], ["M9", 28.54, 382.167], ["M9", 28.54, 387.5], ["M9", 28.54, 392.833], ["M9", 23.14, 382.167], ["M9", 23.14, 387.5], ["M9", 23.14, 392.833], ["M9", 87.94, 407.167], ["M9", 87.94, 412.5], ["M9", 87.94, 417.833], ["M9", 82.54, 407.167], ["M9", 82.54, 412.5], ["M9", 82.54, 417.833], ["M9", 77.14, 407.167], ["M9", 77.14, 412.5], ["M9", 77.14, 417.833], ["M9", 33.94, 432.167], ["M9", 33.94, 437.5], ["M9", 33.94, 442.833], ["M9", 28.54, 432.167], ["M9", 28.54, 437.5], ["M9", 28.54, 442.833], ["M9", 23.14, 432.167], ["M9", 23.14, 437.5], ["M9", 23.14, 442.833], ["M9", 87.94, 457.167], ["M9", 87.94, 462.5], ["M9", 87.94, 467.833], ["M9", 82.54, 457.167], ["M9", 82.54, 462.5], ["M9", 82.54, 467.833], ["M9", 77.14, 457.167], ["M9", 77.14, 462.5], ["M9", 77.14, 467.833], ["M9", 33.94, 482.167], ["M9", 33.94, 487.5], ["M9", 33.94, 492.833], ["M9", 28.54, 482.167], ["M9", 28.54, 487.5], ["M9", 28.54, 492.833], ["M9", 23.14, 482.167], ["M9", 23.14, 487.5], ["M9", 23.14, 492.833], ["M9", 87.94, 507.167], ["M9", 87.94, 512.5], ["M9", 87.94, 517.833], ["M9", 82.54, 507.167], ["M9", 82.54, 512.5], ["M9", 82.54, 517.833], ["M9", 77.14, 507.167], ["M9", 77.14, 512.5], ["M9", 77.14, 517.833], ["M9", 33.94, 532.167], ["M9", 33.94, 537.5], ["M9", 33.94, 542.833], ["M9", 28.54, 532.167], ["M9", 28.54, 537.5], ["M9", 28.54, 542.833], ["M9", 23.14, 532.167], ["M9", 23.14, 537.5], ["M9", 23.14, 542.833], ["M9", 87.94, 557.167], ["M9", 87.94, 562.5], ["M9", 87.94, 567.833], ["M9", 82.54, 557.167], ["M9", 82.54, 562.5], ["M9", 82.54, 567.833], ["M9", 77.14, 557.167], ["M9", 77.14, 562.5], ["M9", 77.14, 567.833], ["M9", 33.94, 582.167], ["M9", 33.94, 587.5], ["M9", 33.94, 592.833], ["M9", 28.54, 582.167], ["M9", 28.54, 587.5], ["M9", 28.54, 592.833], ["M9", 23.14, 582.167], ["M9", 23.14, 587.5], ["M9", 23.14, 592.833], ["M9", 87.94, 607.167], ["M9", 87.94, 612.5], ["M9", 87.94, 617.833], ["M9", 82.54, 607.167], ["M9", 82.54, 612.5], ["M9", 82.54, 617.833], ["M9", 77.14, 607.167], ["M9", 77.14, 612.5], ["M9", 77.14, 617.833]]
