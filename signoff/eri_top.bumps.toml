# Top IR feed points at the bumps
# Written by scripts/bump_sources.py (make bump-sources) from build/top/floorplan.txt and build/top/pdn.def; do not edit by hand.
# Bumps at a 50 um pitch on columns from the core's west edge, 2 rows centred
# on the core, each fed at the M8 to M9 vias of its net under a 25 um square landing.
[power]
sources.VDD = [
  ["M9", 6.580, 30.580],
  ["M9", 6.580, 36.580],
  ["M9", 6.580, 42.580],
  ["M9", 6.580, 48.580],
  ["M9", 6.580, 54.580],
  ["M9", 12.580, 30.580],
  ["M9", 12.580, 36.580],
  ["M9", 12.580, 42.580],
  ["M9", 12.580, 48.580],
  ["M9", 12.580, 54.580],
  ["M9", 42.580, 84.580],
  ["M9", 42.580, 90.580],
  ["M9", 42.580, 96.580],
  ["M9", 42.580, 102.580],
  ["M9", 48.580, 84.580],
  ["M9", 48.580, 90.580],
  ["M9", 48.580, 96.580],
  ["M9", 48.580, 102.580],
  ["M9", 54.580, 84.580],
  ["M9", 54.580, 90.580],
  ["M9", 54.580, 96.580],
  ["M9", 54.580, 102.580],
  ["M9", 60.580, 84.580],
  ["M9", 60.580, 90.580],
  ["M9", 60.580, 96.580],
  ["M9", 60.580, 102.580],
  ["M9", 90.580, 30.580],
  ["M9", 90.580, 36.580],
  ["M9", 90.580, 42.580],
  ["M9", 90.580, 48.580],
  ["M9", 90.580, 54.580],
  ["M9", 96.580, 30.580],
  ["M9", 96.580, 36.580],
  ["M9", 96.580, 42.580],
  ["M9", 96.580, 48.580],
  ["M9", 96.580, 54.580],
  ["M9", 102.580, 30.580],
  ["M9", 102.580, 36.580],
  ["M9", 102.580, 42.580],
  ["M9", 102.580, 48.580],
  ["M9", 102.580, 54.580],
  ["M9", 108.580, 30.580],
  ["M9", 108.580, 36.580],
  ["M9", 108.580, 42.580],
  ["M9", 108.580, 48.580],
  ["M9", 108.580, 54.580],
  ["M9", 138.580, 84.580],
  ["M9", 138.580, 90.580],
  ["M9", 138.580, 96.580],
  ["M9", 138.580, 102.580],
  ["M9", 144.580, 84.580],
  ["M9", 144.580, 90.580],
  ["M9", 144.580, 96.580],
  ["M9", 144.580, 102.580],
  ["M9", 150.580, 84.580],
  ["M9", 150.580, 90.580],
  ["M9", 150.580, 96.580],
  ["M9", 150.580, 102.580],
  ["M9", 156.580, 84.580],
  ["M9", 156.580, 90.580],
  ["M9", 156.580, 96.580],
  ["M9", 156.580, 102.580],
  ["M9", 162.580, 84.580],
  ["M9", 162.580, 90.580],
  ["M9", 162.580, 96.580],
  ["M9", 162.580, 102.580],
  ["M9", 192.580, 30.580],
  ["M9", 192.580, 36.580],
  ["M9", 192.580, 42.580],
  ["M9", 192.580, 48.580],
  ["M9", 192.580, 54.580],
  ["M9", 198.580, 30.580],
  ["M9", 198.580, 36.580],
  ["M9", 198.580, 42.580],
  ["M9", 198.580, 48.580],
  ["M9", 198.580, 54.580],
  ["M9", 204.580, 30.580],
  ["M9", 204.580, 36.580],
  ["M9", 204.580, 42.580],
  ["M9", 204.580, 48.580],
  ["M9", 204.580, 54.580],
  ["M9", 210.580, 30.580],
  ["M9", 210.580, 36.580],
  ["M9", 210.580, 42.580],
  ["M9", 210.580, 48.580],
  ["M9", 210.580, 54.580],
  ["M9", 240.580, 84.580],
  ["M9", 240.580, 90.580],
  ["M9", 240.580, 96.580],
  ["M9", 240.580, 102.580],
  ["M9", 246.580, 84.580],
  ["M9", 246.580, 90.580],
  ["M9", 246.580, 96.580],
  ["M9", 246.580, 102.580],
  ["M9", 252.580, 84.580],
  ["M9", 252.580, 90.580],
  ["M9", 252.580, 96.580],
  ["M9", 252.580, 102.580],
  ["M9", 258.580, 84.580],
  ["M9", 258.580, 90.580],
  ["M9", 258.580, 96.580],
  ["M9", 258.580, 102.580],
  ["M9", 264.580, 84.580],
  ["M9", 264.580, 90.580],
  ["M9", 264.580, 96.580],
  ["M9", 264.580, 102.580],
  ["M9", 288.580, 30.580],
  ["M9", 288.580, 36.580],
  ["M9", 288.580, 42.580],
  ["M9", 288.580, 48.580],
  ["M9", 288.580, 54.580],
  ["M9", 294.580, 30.580],
  ["M9", 294.580, 36.580],
  ["M9", 294.580, 42.580],
  ["M9", 294.580, 48.580],
  ["M9", 294.580, 54.580],
  ["M9", 300.580, 30.580],
  ["M9", 300.580, 36.580],
  ["M9", 300.580, 42.580],
  ["M9", 300.580, 48.580],
  ["M9", 300.580, 54.580],
  ["M9", 306.580, 30.580],
  ["M9", 306.580, 36.580],
  ["M9", 306.580, 42.580],
  ["M9", 306.580, 48.580],
  ["M9", 306.580, 54.580],
  ["M9", 312.580, 30.580],
  ["M9", 312.580, 36.580],
  ["M9", 312.580, 42.580],
  ["M9", 312.580, 48.580],
  ["M9", 312.580, 54.580],
  ["M9", 342.580, 84.580],
  ["M9", 342.580, 90.580],
  ["M9", 342.580, 96.580],
  ["M9", 342.580, 102.580],
  ["M9", 348.580, 84.580],
  ["M9", 348.580, 90.580],
  ["M9", 348.580, 96.580],
  ["M9", 348.580, 102.580],
  ["M9", 354.580, 84.580],
  ["M9", 354.580, 90.580],
  ["M9", 354.580, 96.580],
  ["M9", 354.580, 102.580],
  ["M9", 360.580, 84.580],
  ["M9", 360.580, 90.580],
  ["M9", 360.580, 96.580],
  ["M9", 360.580, 102.580],
  ["M9", 390.580, 30.580],
  ["M9", 390.580, 36.580],
  ["M9", 390.580, 42.580],
  ["M9", 390.580, 48.580],
  ["M9", 390.580, 54.580],
  ["M9", 396.580, 30.580],
  ["M9", 396.580, 36.580],
  ["M9", 396.580, 42.580],
  ["M9", 396.580, 48.580],
  ["M9", 396.580, 54.580],
  ["M9", 402.580, 30.580],
  ["M9", 402.580, 36.580],
  ["M9", 402.580, 42.580],
  ["M9", 402.580, 48.580],
  ["M9", 402.580, 54.580],
  ["M9", 408.580, 30.580],
  ["M9", 408.580, 36.580],
  ["M9", 408.580, 42.580],
  ["M9", 408.580, 48.580],
  ["M9", 408.580, 54.580],
  ["M9", 438.580, 84.580],
  ["M9", 438.580, 90.580],
  ["M9", 438.580, 96.580],
  ["M9", 438.580, 102.580],
  ["M9", 444.580, 84.580],
  ["M9", 444.580, 90.580],
  ["M9", 444.580, 96.580],
  ["M9", 444.580, 102.580],
  ["M9", 450.580, 84.580],
  ["M9", 450.580, 90.580],
  ["M9", 450.580, 96.580],
  ["M9", 450.580, 102.580],
  ["M9", 456.580, 84.580],
  ["M9", 456.580, 90.580],
  ["M9", 456.580, 96.580],
  ["M9", 456.580, 102.580],
  ["M9", 462.580, 84.580],
  ["M9", 462.580, 90.580],
  ["M9", 462.580, 96.580],
  ["M9", 462.580, 102.580],
  ["M9", 492.580, 30.580],
  ["M9", 492.580, 36.580],
  ["M9", 492.580, 42.580],
  ["M9", 492.580, 48.580],
  ["M9", 492.580, 54.580],
  ["M9", 498.580, 30.580],
  ["M9", 498.580, 36.580],
  ["M9", 498.580, 42.580],
  ["M9", 498.580, 48.580],
  ["M9", 498.580, 54.580],
  ["M9", 504.580, 30.580],
  ["M9", 504.580, 36.580],
  ["M9", 504.580, 42.580],
  ["M9", 504.580, 48.580],
  ["M9", 504.580, 54.580],
  ["M9", 510.580, 30.580],
  ["M9", 510.580, 36.580],
  ["M9", 510.580, 42.580],
  ["M9", 510.580, 48.580],
  ["M9", 510.580, 54.580],
  ["M9", 540.580, 84.580],
  ["M9", 540.580, 90.580],
  ["M9", 540.580, 96.580],
  ["M9", 540.580, 102.580],
  ["M9", 546.580, 84.580],
  ["M9", 546.580, 90.580],
  ["M9", 546.580, 96.580],
  ["M9", 546.580, 102.580],
  ["M9", 552.580, 84.580],
  ["M9", 552.580, 90.580],
  ["M9", 552.580, 96.580],
  ["M9", 552.580, 102.580],
  ["M9", 558.580, 84.580],
  ["M9", 558.580, 90.580],
  ["M9", 558.580, 96.580],
  ["M9", 558.580, 102.580],
  ["M9", 588.580, 30.580],
  ["M9", 588.580, 36.580],
  ["M9", 588.580, 42.580],
  ["M9", 588.580, 48.580],
  ["M9", 588.580, 54.580],
  ["M9", 594.580, 30.580],
  ["M9", 594.580, 36.580],
  ["M9", 594.580, 42.580],
  ["M9", 594.580, 48.580],
  ["M9", 594.580, 54.580],
  ["M9", 600.580, 30.580],
  ["M9", 600.580, 36.580],
  ["M9", 600.580, 42.580],
  ["M9", 600.580, 48.580],
  ["M9", 600.580, 54.580],
  ["M9", 606.580, 30.580],
  ["M9", 606.580, 36.580],
  ["M9", 606.580, 42.580],
  ["M9", 606.580, 48.580],
  ["M9", 606.580, 54.580],
  ["M9", 612.580, 30.580],
  ["M9", 612.580, 36.580],
  ["M9", 612.580, 42.580],
  ["M9", 612.580, 48.580],
  ["M9", 612.580, 54.580],
  ["M9", 642.580, 84.580],
  ["M9", 642.580, 90.580],
  ["M9", 642.580, 96.580],
  ["M9", 642.580, 102.580],
  ["M9", 648.580, 84.580],
  ["M9", 648.580, 90.580],
  ["M9", 648.580, 96.580],
  ["M9", 648.580, 102.580],
  ["M9", 654.580, 84.580],
  ["M9", 654.580, 90.580],
  ["M9", 654.580, 96.580],
  ["M9", 654.580, 102.580],
]
sources.VSS = [
  ["M9", 3.580, 81.580],
  ["M9", 3.580, 87.580],
  ["M9", 3.580, 93.580],
  ["M9", 3.580, 99.580],
  ["M9", 9.580, 81.580],
  ["M9", 9.580, 87.580],
  ["M9", 9.580, 93.580],
  ["M9", 9.580, 99.580],
  ["M9", 39.580, 33.580],
  ["M9", 39.580, 39.580],
  ["M9", 39.580, 45.580],
  ["M9", 39.580, 51.580],
  ["M9", 45.580, 33.580],
  ["M9", 45.580, 39.580],
  ["M9", 45.580, 45.580],
  ["M9", 45.580, 51.580],
  ["M9", 51.580, 33.580],
  ["M9", 51.580, 39.580],
  ["M9", 51.580, 45.580],
  ["M9", 51.580, 51.580],
  ["M9", 57.580, 33.580],
  ["M9", 57.580, 39.580],
  ["M9", 57.580, 45.580],
  ["M9", 57.580, 51.580],
  ["M9", 63.580, 33.580],
  ["M9", 63.580, 39.580],
  ["M9", 63.580, 45.580],
  ["M9", 63.580, 51.580],
  ["M9", 93.580, 81.580],
  ["M9", 93.580, 87.580],
  ["M9", 93.580, 93.580],
  ["M9", 93.580, 99.580],
  ["M9", 99.580, 81.580],
  ["M9", 99.580, 87.580],
  ["M9", 99.580, 93.580],
  ["M9", 99.580, 99.580],
  ["M9", 105.580, 81.580],
  ["M9", 105.580, 87.580],
  ["M9", 105.580, 93.580],
  ["M9", 105.580, 99.580],
  ["M9", 111.580, 81.580],
  ["M9", 111.580, 87.580],
  ["M9", 111.580, 93.580],
  ["M9", 111.580, 99.580],
  ["M9", 141.580, 33.580],
  ["M9", 141.580, 39.580],
  ["M9", 141.580, 45.580],
  ["M9", 141.580, 51.580],
  ["M9", 147.580, 33.580],
  ["M9", 147.580, 39.580],
  ["M9", 147.580, 45.580],
  ["M9", 147.580, 51.580],
  ["M9", 153.580, 33.580],
  ["M9", 153.580, 39.580],
  ["M9", 153.580, 45.580],
  ["M9", 153.580, 51.580],
  ["M9", 159.580, 33.580],
  ["M9", 159.580, 39.580],
  ["M9", 159.580, 45.580],
  ["M9", 159.580, 51.580],
  ["M9", 189.580, 81.580],
  ["M9", 189.580, 87.580],
  ["M9", 189.580, 93.580],
  ["M9", 189.580, 99.580],
  ["M9", 195.580, 81.580],
  ["M9", 195.580, 87.580],
  ["M9", 195.580, 93.580],
  ["M9", 195.580, 99.580],
  ["M9", 201.580, 81.580],
  ["M9", 201.580, 87.580],
  ["M9", 201.580, 93.580],
  ["M9", 201.580, 99.580],
  ["M9", 207.580, 81.580],
  ["M9", 207.580, 87.580],
  ["M9", 207.580, 93.580],
  ["M9", 207.580, 99.580],
  ["M9", 213.580, 81.580],
  ["M9", 213.580, 87.580],
  ["M9", 213.580, 93.580],
  ["M9", 213.580, 99.580],
  ["M9", 243.580, 33.580],
  ["M9", 243.580, 39.580],
  ["M9", 243.580, 45.580],
  ["M9", 243.580, 51.580],
  ["M9", 249.580, 33.580],
  ["M9", 249.580, 39.580],
  ["M9", 249.580, 45.580],
  ["M9", 249.580, 51.580],
  ["M9", 255.580, 33.580],
  ["M9", 255.580, 39.580],
  ["M9", 255.580, 45.580],
  ["M9", 255.580, 51.580],
  ["M9", 261.580, 33.580],
  ["M9", 261.580, 39.580],
  ["M9", 261.580, 45.580],
  ["M9", 261.580, 51.580],
  ["M9", 291.580, 81.580],
  ["M9", 291.580, 87.580],
  ["M9", 291.580, 93.580],
  ["M9", 291.580, 99.580],
  ["M9", 297.580, 81.580],
  ["M9", 297.580, 87.580],
  ["M9", 297.580, 93.580],
  ["M9", 297.580, 99.580],
  ["M9", 303.580, 81.580],
  ["M9", 303.580, 87.580],
  ["M9", 303.580, 93.580],
  ["M9", 303.580, 99.580],
  ["M9", 309.580, 81.580],
  ["M9", 309.580, 87.580],
  ["M9", 309.580, 93.580],
  ["M9", 309.580, 99.580],
  ["M9", 339.580, 33.580],
  ["M9", 339.580, 39.580],
  ["M9", 339.580, 45.580],
  ["M9", 339.580, 51.580],
  ["M9", 345.580, 33.580],
  ["M9", 345.580, 39.580],
  ["M9", 345.580, 45.580],
  ["M9", 345.580, 51.580],
  ["M9", 351.580, 33.580],
  ["M9", 351.580, 39.580],
  ["M9", 351.580, 45.580],
  ["M9", 351.580, 51.580],
  ["M9", 357.580, 33.580],
  ["M9", 357.580, 39.580],
  ["M9", 357.580, 45.580],
  ["M9", 357.580, 51.580],
  ["M9", 363.580, 33.580],
  ["M9", 363.580, 39.580],
  ["M9", 363.580, 45.580],
  ["M9", 363.580, 51.580],
  ["M9", 393.580, 81.580],
  ["M9", 393.580, 87.580],
  ["M9", 393.580, 93.580],
  ["M9", 393.580, 99.580],
  ["M9", 399.580, 81.580],
  ["M9", 399.580, 87.580],
  ["M9", 399.580, 93.580],
  ["M9", 399.580, 99.580],
  ["M9", 405.580, 81.580],
  ["M9", 405.580, 87.580],
  ["M9", 405.580, 93.580],
  ["M9", 405.580, 99.580],
  ["M9", 411.580, 81.580],
  ["M9", 411.580, 87.580],
  ["M9", 411.580, 93.580],
  ["M9", 411.580, 99.580],
  ["M9", 441.580, 33.580],
  ["M9", 441.580, 39.580],
  ["M9", 441.580, 45.580],
  ["M9", 441.580, 51.580],
  ["M9", 447.580, 33.580],
  ["M9", 447.580, 39.580],
  ["M9", 447.580, 45.580],
  ["M9", 447.580, 51.580],
  ["M9", 453.580, 33.580],
  ["M9", 453.580, 39.580],
  ["M9", 453.580, 45.580],
  ["M9", 453.580, 51.580],
  ["M9", 459.580, 33.580],
  ["M9", 459.580, 39.580],
  ["M9", 459.580, 45.580],
  ["M9", 459.580, 51.580],
  ["M9", 489.580, 81.580],
  ["M9", 489.580, 87.580],
  ["M9", 489.580, 93.580],
  ["M9", 489.580, 99.580],
  ["M9", 495.580, 81.580],
  ["M9", 495.580, 87.580],
  ["M9", 495.580, 93.580],
  ["M9", 495.580, 99.580],
  ["M9", 501.580, 81.580],
  ["M9", 501.580, 87.580],
  ["M9", 501.580, 93.580],
  ["M9", 501.580, 99.580],
  ["M9", 507.580, 81.580],
  ["M9", 507.580, 87.580],
  ["M9", 507.580, 93.580],
  ["M9", 507.580, 99.580],
  ["M9", 513.580, 81.580],
  ["M9", 513.580, 87.580],
  ["M9", 513.580, 93.580],
  ["M9", 513.580, 99.580],
  ["M9", 543.580, 33.580],
  ["M9", 543.580, 39.580],
  ["M9", 543.580, 45.580],
  ["M9", 543.580, 51.580],
  ["M9", 549.580, 33.580],
  ["M9", 549.580, 39.580],
  ["M9", 549.580, 45.580],
  ["M9", 549.580, 51.580],
  ["M9", 555.580, 33.580],
  ["M9", 555.580, 39.580],
  ["M9", 555.580, 45.580],
  ["M9", 555.580, 51.580],
  ["M9", 561.580, 33.580],
  ["M9", 561.580, 39.580],
  ["M9", 561.580, 45.580],
  ["M9", 561.580, 51.580],
  ["M9", 591.580, 81.580],
  ["M9", 591.580, 87.580],
  ["M9", 591.580, 93.580],
  ["M9", 591.580, 99.580],
  ["M9", 597.580, 81.580],
  ["M9", 597.580, 87.580],
  ["M9", 597.580, 93.580],
  ["M9", 597.580, 99.580],
  ["M9", 603.580, 81.580],
  ["M9", 603.580, 87.580],
  ["M9", 603.580, 93.580],
  ["M9", 603.580, 99.580],
  ["M9", 609.580, 81.580],
  ["M9", 609.580, 87.580],
  ["M9", 609.580, 93.580],
  ["M9", 609.580, 99.580],
  ["M9", 639.580, 33.580],
  ["M9", 639.580, 39.580],
  ["M9", 639.580, 45.580],
  ["M9", 639.580, 51.580],
  ["M9", 645.580, 33.580],
  ["M9", 645.580, 39.580],
  ["M9", 645.580, 45.580],
  ["M9", 645.580, 51.580],
  ["M9", 651.580, 33.580],
  ["M9", 651.580, 39.580],
  ["M9", 651.580, 45.580],
  ["M9", 651.580, 51.580],
  ["M9", 657.580, 33.580],
  ["M9", 657.580, 39.580],
  ["M9", 657.580, 45.580],
  ["M9", 657.580, 51.580],
]
