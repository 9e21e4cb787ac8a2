# Top IR feed points at the bumps
# Written by scripts/bump_sources.py (make bump-sources) from build/top/floorplan.txt and build/top/pdn.def; do not edit by hand.
# Bumps at a 50 um pitch on columns from the core's west edge, 2 rows centred
# on the core, each fed at the M8 to M9 vias of its net under a 25 um square landing.
[power]
sources.VDD = [
  ["M9", 3.580, 30.580],
  ["M9", 3.580, 36.580],
  ["M9", 3.580, 42.580],
  ["M9", 3.580, 48.580],
  ["M9", 3.580, 54.580],
  ["M9", 9.580, 30.580],
  ["M9", 9.580, 36.580],
  ["M9", 9.580, 42.580],
  ["M9", 9.580, 48.580],
  ["M9", 9.580, 54.580],
  ["M9", 3.580, 84.580],
  ["M9", 3.580, 90.580],
  ["M9", 3.580, 96.580],
  ["M9", 3.580, 102.580],
  ["M9", 9.580, 84.580],
  ["M9", 9.580, 90.580],
  ["M9", 9.580, 96.580],
  ["M9", 9.580, 102.580],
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
  ["M9", 90.580, 84.580],
  ["M9", 90.580, 90.580],
  ["M9", 90.580, 96.580],
  ["M9", 90.580, 102.580],
  ["M9", 96.580, 84.580],
  ["M9", 96.580, 90.580],
  ["M9", 96.580, 96.580],
  ["M9", 96.580, 102.580],
  ["M9", 102.580, 84.580],
  ["M9", 102.580, 90.580],
  ["M9", 102.580, 96.580],
  ["M9", 102.580, 102.580],
  ["M9", 108.580, 84.580],
  ["M9", 108.580, 90.580],
  ["M9", 108.580, 96.580],
  ["M9", 108.580, 102.580],
  ["M9", 189.580, 30.580],
  ["M9", 189.580, 36.580],
  ["M9", 189.580, 42.580],
  ["M9", 189.580, 48.580],
  ["M9", 189.580, 54.580],
  ["M9", 195.580, 30.580],
  ["M9", 195.580, 36.580],
  ["M9", 195.580, 42.580],
  ["M9", 195.580, 48.580],
  ["M9", 195.580, 54.580],
  ["M9", 201.580, 30.580],
  ["M9", 201.580, 36.580],
  ["M9", 201.580, 42.580],
  ["M9", 201.580, 48.580],
  ["M9", 201.580, 54.580],
  ["M9", 207.580, 30.580],
  ["M9", 207.580, 36.580],
  ["M9", 207.580, 42.580],
  ["M9", 207.580, 48.580],
  ["M9", 207.580, 54.580],
  ["M9", 213.580, 30.580],
  ["M9", 213.580, 36.580],
  ["M9", 213.580, 42.580],
  ["M9", 213.580, 48.580],
  ["M9", 213.580, 54.580],
  ["M9", 189.580, 84.580],
  ["M9", 189.580, 90.580],
  ["M9", 189.580, 96.580],
  ["M9", 189.580, 102.580],
  ["M9", 195.580, 84.580],
  ["M9", 195.580, 90.580],
  ["M9", 195.580, 96.580],
  ["M9", 195.580, 102.580],
  ["M9", 201.580, 84.580],
  ["M9", 201.580, 90.580],
  ["M9", 201.580, 96.580],
  ["M9", 201.580, 102.580],
  ["M9", 207.580, 84.580],
  ["M9", 207.580, 90.580],
  ["M9", 207.580, 96.580],
  ["M9", 207.580, 102.580],
  ["M9", 213.580, 84.580],
  ["M9", 213.580, 90.580],
  ["M9", 213.580, 96.580],
  ["M9", 213.580, 102.580],
  ["M9", 291.580, 30.580],
  ["M9", 291.580, 36.580],
  ["M9", 291.580, 42.580],
  ["M9", 291.580, 48.580],
  ["M9", 291.580, 54.580],
  ["M9", 297.580, 30.580],
  ["M9", 297.580, 36.580],
  ["M9", 297.580, 42.580],
  ["M9", 297.580, 48.580],
  ["M9", 297.580, 54.580],
  ["M9", 303.580, 30.580],
  ["M9", 303.580, 36.580],
  ["M9", 303.580, 42.580],
  ["M9", 303.580, 48.580],
  ["M9", 303.580, 54.580],
  ["M9", 309.580, 30.580],
  ["M9", 309.580, 36.580],
  ["M9", 309.580, 42.580],
  ["M9", 309.580, 48.580],
  ["M9", 309.580, 54.580],
  ["M9", 291.580, 84.580],
  ["M9", 291.580, 90.580],
  ["M9", 291.580, 96.580],
  ["M9", 291.580, 102.580],
  ["M9", 297.580, 84.580],
  ["M9", 297.580, 90.580],
  ["M9", 297.580, 96.580],
  ["M9", 297.580, 102.580],
  ["M9", 303.580, 84.580],
  ["M9", 303.580, 90.580],
  ["M9", 303.580, 96.580],
  ["M9", 303.580, 102.580],
  ["M9", 309.580, 84.580],
  ["M9", 309.580, 90.580],
  ["M9", 309.580, 96.580],
  ["M9", 309.580, 102.580],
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
  ["M9", 390.580, 84.580],
  ["M9", 390.580, 90.580],
  ["M9", 390.580, 96.580],
  ["M9", 390.580, 102.580],
  ["M9", 396.580, 84.580],
  ["M9", 396.580, 90.580],
  ["M9", 396.580, 96.580],
  ["M9", 396.580, 102.580],
  ["M9", 402.580, 84.580],
  ["M9", 402.580, 90.580],
  ["M9", 402.580, 96.580],
  ["M9", 402.580, 102.580],
  ["M9", 408.580, 84.580],
  ["M9", 408.580, 90.580],
  ["M9", 408.580, 96.580],
  ["M9", 408.580, 102.580],
  ["M9", 489.580, 30.580],
  ["M9", 489.580, 36.580],
  ["M9", 489.580, 42.580],
  ["M9", 489.580, 48.580],
  ["M9", 489.580, 54.580],
  ["M9", 495.580, 30.580],
  ["M9", 495.580, 36.580],
  ["M9", 495.580, 42.580],
  ["M9", 495.580, 48.580],
  ["M9", 495.580, 54.580],
  ["M9", 501.580, 30.580],
  ["M9", 501.580, 36.580],
  ["M9", 501.580, 42.580],
  ["M9", 501.580, 48.580],
  ["M9", 501.580, 54.580],
  ["M9", 507.580, 30.580],
  ["M9", 507.580, 36.580],
  ["M9", 507.580, 42.580],
  ["M9", 507.580, 48.580],
  ["M9", 507.580, 54.580],
  ["M9", 513.580, 30.580],
  ["M9", 513.580, 36.580],
  ["M9", 513.580, 42.580],
  ["M9", 513.580, 48.580],
  ["M9", 513.580, 54.580],
  ["M9", 489.580, 84.580],
  ["M9", 489.580, 90.580],
  ["M9", 489.580, 96.580],
  ["M9", 489.580, 102.580],
  ["M9", 495.580, 84.580],
  ["M9", 495.580, 90.580],
  ["M9", 495.580, 96.580],
  ["M9", 495.580, 102.580],
  ["M9", 501.580, 84.580],
  ["M9", 501.580, 90.580],
  ["M9", 501.580, 96.580],
  ["M9", 501.580, 102.580],
  ["M9", 507.580, 84.580],
  ["M9", 507.580, 90.580],
  ["M9", 507.580, 96.580],
  ["M9", 507.580, 102.580],
  ["M9", 513.580, 84.580],
  ["M9", 513.580, 90.580],
  ["M9", 513.580, 96.580],
  ["M9", 513.580, 102.580],
  ["M9", 591.580, 30.580],
  ["M9", 591.580, 36.580],
  ["M9", 591.580, 42.580],
  ["M9", 591.580, 48.580],
  ["M9", 591.580, 54.580],
  ["M9", 597.580, 30.580],
  ["M9", 597.580, 36.580],
  ["M9", 597.580, 42.580],
  ["M9", 597.580, 48.580],
  ["M9", 597.580, 54.580],
  ["M9", 603.580, 30.580],
  ["M9", 603.580, 36.580],
  ["M9", 603.580, 42.580],
  ["M9", 603.580, 48.580],
  ["M9", 603.580, 54.580],
  ["M9", 609.580, 30.580],
  ["M9", 609.580, 36.580],
  ["M9", 609.580, 42.580],
  ["M9", 609.580, 48.580],
  ["M9", 609.580, 54.580],
  ["M9", 591.580, 84.580],
  ["M9", 591.580, 90.580],
  ["M9", 591.580, 96.580],
  ["M9", 591.580, 102.580],
  ["M9", 597.580, 84.580],
  ["M9", 597.580, 90.580],
  ["M9", 597.580, 96.580],
  ["M9", 597.580, 102.580],
  ["M9", 603.580, 84.580],
  ["M9", 603.580, 90.580],
  ["M9", 603.580, 96.580],
  ["M9", 603.580, 102.580],
  ["M9", 609.580, 84.580],
  ["M9", 609.580, 90.580],
  ["M9", 609.580, 96.580],
  ["M9", 609.580, 102.580],
]
sources.VSS = [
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
  ["M9", 39.580, 81.580],
  ["M9", 39.580, 87.580],
  ["M9", 39.580, 93.580],
  ["M9", 39.580, 99.580],
  ["M9", 45.580, 81.580],
  ["M9", 45.580, 87.580],
  ["M9", 45.580, 93.580],
  ["M9", 45.580, 99.580],
  ["M9", 51.580, 81.580],
  ["M9", 51.580, 87.580],
  ["M9", 51.580, 93.580],
  ["M9", 51.580, 99.580],
  ["M9", 57.580, 81.580],
  ["M9", 57.580, 87.580],
  ["M9", 57.580, 93.580],
  ["M9", 57.580, 99.580],
  ["M9", 63.580, 81.580],
  ["M9", 63.580, 87.580],
  ["M9", 63.580, 93.580],
  ["M9", 63.580, 99.580],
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
  ["M9", 141.580, 81.580],
  ["M9", 141.580, 87.580],
  ["M9", 141.580, 93.580],
  ["M9", 141.580, 99.580],
  ["M9", 147.580, 81.580],
  ["M9", 147.580, 87.580],
  ["M9", 147.580, 93.580],
  ["M9", 147.580, 99.580],
  ["M9", 153.580, 81.580],
  ["M9", 153.580, 87.580],
  ["M9", 153.580, 93.580],
  ["M9", 153.580, 99.580],
  ["M9", 159.580, 81.580],
  ["M9", 159.580, 87.580],
  ["M9", 159.580, 93.580],
  ["M9", 159.580, 99.580],
  ["M9", 240.580, 33.580],
  ["M9", 240.580, 39.580],
  ["M9", 240.580, 45.580],
  ["M9", 240.580, 51.580],
  ["M9", 246.580, 33.580],
  ["M9", 246.580, 39.580],
  ["M9", 246.580, 45.580],
  ["M9", 246.580, 51.580],
  ["M9", 252.580, 33.580],
  ["M9", 252.580, 39.580],
  ["M9", 252.580, 45.580],
  ["M9", 252.580, 51.580],
  ["M9", 258.580, 33.580],
  ["M9", 258.580, 39.580],
  ["M9", 258.580, 45.580],
  ["M9", 258.580, 51.580],
  ["M9", 264.580, 33.580],
  ["M9", 264.580, 39.580],
  ["M9", 264.580, 45.580],
  ["M9", 264.580, 51.580],
  ["M9", 240.580, 81.580],
  ["M9", 240.580, 87.580],
  ["M9", 240.580, 93.580],
  ["M9", 240.580, 99.580],
  ["M9", 246.580, 81.580],
  ["M9", 246.580, 87.580],
  ["M9", 246.580, 93.580],
  ["M9", 246.580, 99.580],
  ["M9", 252.580, 81.580],
  ["M9", 252.580, 87.580],
  ["M9", 252.580, 93.580],
  ["M9", 252.580, 99.580],
  ["M9", 258.580, 81.580],
  ["M9", 258.580, 87.580],
  ["M9", 258.580, 93.580],
  ["M9", 258.580, 99.580],
  ["M9", 264.580, 81.580],
  ["M9", 264.580, 87.580],
  ["M9", 264.580, 93.580],
  ["M9", 264.580, 99.580],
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
  ["M9", 339.580, 81.580],
  ["M9", 339.580, 87.580],
  ["M9", 339.580, 93.580],
  ["M9", 339.580, 99.580],
  ["M9", 345.580, 81.580],
  ["M9", 345.580, 87.580],
  ["M9", 345.580, 93.580],
  ["M9", 345.580, 99.580],
  ["M9", 351.580, 81.580],
  ["M9", 351.580, 87.580],
  ["M9", 351.580, 93.580],
  ["M9", 351.580, 99.580],
  ["M9", 357.580, 81.580],
  ["M9", 357.580, 87.580],
  ["M9", 357.580, 93.580],
  ["M9", 357.580, 99.580],
  ["M9", 363.580, 81.580],
  ["M9", 363.580, 87.580],
  ["M9", 363.580, 93.580],
  ["M9", 363.580, 99.580],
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
  ["M9", 441.580, 81.580],
  ["M9", 441.580, 87.580],
  ["M9", 441.580, 93.580],
  ["M9", 441.580, 99.580],
  ["M9", 447.580, 81.580],
  ["M9", 447.580, 87.580],
  ["M9", 447.580, 93.580],
  ["M9", 447.580, 99.580],
  ["M9", 453.580, 81.580],
  ["M9", 453.580, 87.580],
  ["M9", 453.580, 93.580],
  ["M9", 453.580, 99.580],
  ["M9", 459.580, 81.580],
  ["M9", 459.580, 87.580],
  ["M9", 459.580, 93.580],
  ["M9", 459.580, 99.580],
  ["M9", 540.580, 33.580],
  ["M9", 540.580, 39.580],
  ["M9", 540.580, 45.580],
  ["M9", 540.580, 51.580],
  ["M9", 546.580, 33.580],
  ["M9", 546.580, 39.580],
  ["M9", 546.580, 45.580],
  ["M9", 546.580, 51.580],
  ["M9", 552.580, 33.580],
  ["M9", 552.580, 39.580],
  ["M9", 552.580, 45.580],
  ["M9", 552.580, 51.580],
  ["M9", 558.580, 33.580],
  ["M9", 558.580, 39.580],
  ["M9", 558.580, 45.580],
  ["M9", 558.580, 51.580],
  ["M9", 540.580, 81.580],
  ["M9", 540.580, 87.580],
  ["M9", 540.580, 93.580],
  ["M9", 540.580, 99.580],
  ["M9", 546.580, 81.580],
  ["M9", 546.580, 87.580],
  ["M9", 546.580, 93.580],
  ["M9", 546.580, 99.580],
  ["M9", 552.580, 81.580],
  ["M9", 552.580, 87.580],
  ["M9", 552.580, 93.580],
  ["M9", 552.580, 99.580],
  ["M9", 558.580, 81.580],
  ["M9", 558.580, 87.580],
  ["M9", 558.580, 93.580],
  ["M9", 558.580, 99.580],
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
  ["M9", 639.580, 81.580],
  ["M9", 639.580, 87.580],
  ["M9", 639.580, 93.580],
  ["M9", 639.580, 99.580],
  ["M9", 645.580, 81.580],
  ["M9", 645.580, 87.580],
  ["M9", 645.580, 93.580],
  ["M9", 645.580, 99.580],
  ["M9", 651.580, 81.580],
  ["M9", 651.580, 87.580],
  ["M9", 651.580, 93.580],
  ["M9", 651.580, 99.580],
]
