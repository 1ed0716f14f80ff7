include = "signoff/fec_port.limits.toml"
design = "designs/fec_port.json"

# The divided clocks enter as clocks of their own, with the divider's phase, and every crossing
# between them is synchronous.
related_clocks = [["clk_sym", "clk_half", "clk_qtr"]]

[files]
synth = "build/synth/fec_port/synth.v"
def = "build/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.def"
gds = "build/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.gds"

# Supplies enter where the top's TopMetal2 straps cross the TopMetal1 pins. Every third crossing is
# declared, 120 um apart along each pin, so the figure does not follow the top's strap offset.
[power]
sources.VDD = [
  ["TopMetal1", 34.28, 60.0], ["TopMetal1", 34.28, 180.0], ["TopMetal1", 34.28, 300.0], ["TopMetal1", 34.28, 420.0], ["TopMetal1", 34.28, 540.0], ["TopMetal1", 34.28, 660.0], ["TopMetal1", 34.28, 780.0], ["TopMetal1", 34.28, 900.0], ["TopMetal1", 34.28, 1020.0], ["TopMetal1", 34.28, 1140.0], ["TopMetal1", 34.28, 1260.0], ["TopMetal1", 34.28, 1380.0],
  ["TopMetal1", 94.76, 60.0], ["TopMetal1", 94.76, 180.0], ["TopMetal1", 94.76, 300.0], ["TopMetal1", 94.76, 420.0], ["TopMetal1", 94.76, 540.0], ["TopMetal1", 94.76, 660.0], ["TopMetal1", 94.76, 780.0], ["TopMetal1", 94.76, 900.0], ["TopMetal1", 94.76, 1020.0], ["TopMetal1", 94.76, 1140.0], ["TopMetal1", 94.76, 1260.0], ["TopMetal1", 94.76, 1380.0],
  ["TopMetal1", 155.24, 60.0], ["TopMetal1", 155.24, 180.0], ["TopMetal1", 155.24, 300.0], ["TopMetal1", 155.24, 420.0], ["TopMetal1", 155.24, 540.0], ["TopMetal1", 155.24, 660.0], ["TopMetal1", 155.24, 780.0], ["TopMetal1", 155.24, 900.0], ["TopMetal1", 155.24, 1020.0], ["TopMetal1", 155.24, 1140.0], ["TopMetal1", 155.24, 1260.0], ["TopMetal1", 155.24, 1380.0],
  ["TopMetal1", 215.72, 60.0], ["TopMetal1", 215.72, 180.0], ["TopMetal1", 215.72, 300.0], ["TopMetal1", 215.72, 420.0], ["TopMetal1", 215.72, 540.0], ["TopMetal1", 215.72, 660.0], ["TopMetal1", 215.72, 780.0], ["TopMetal1", 215.72, 900.0], ["TopMetal1", 215.72, 1020.0], ["TopMetal1", 215.72, 1140.0], ["TopMetal1", 215.72, 1260.0], ["TopMetal1", 215.72, 1380.0],
  ["TopMetal1", 276.20, 60.0], ["TopMetal1", 276.20, 180.0], ["TopMetal1", 276.20, 300.0], ["TopMetal1", 276.20, 420.0], ["TopMetal1", 276.20, 540.0], ["TopMetal1", 276.20, 660.0], ["TopMetal1", 276.20, 780.0], ["TopMetal1", 276.20, 900.0], ["TopMetal1", 276.20, 1020.0], ["TopMetal1", 276.20, 1140.0], ["TopMetal1", 276.20, 1260.0], ["TopMetal1", 276.20, 1380.0],
  ["TopMetal1", 336.68, 60.0], ["TopMetal1", 336.68, 180.0], ["TopMetal1", 336.68, 300.0], ["TopMetal1", 336.68, 420.0], ["TopMetal1", 336.68, 540.0], ["TopMetal1", 336.68, 660.0], ["TopMetal1", 336.68, 780.0], ["TopMetal1", 336.68, 900.0], ["TopMetal1", 336.68, 1020.0], ["TopMetal1", 336.68, 1140.0], ["TopMetal1", 336.68, 1260.0], ["TopMetal1", 336.68, 1380.0],
  ["TopMetal1", 397.16, 60.0], ["TopMetal1", 397.16, 180.0], ["TopMetal1", 397.16, 300.0], ["TopMetal1", 397.16, 420.0], ["TopMetal1", 397.16, 540.0], ["TopMetal1", 397.16, 660.0], ["TopMetal1", 397.16, 780.0], ["TopMetal1", 397.16, 900.0], ["TopMetal1", 397.16, 1020.0], ["TopMetal1", 397.16, 1140.0], ["TopMetal1", 397.16, 1260.0], ["TopMetal1", 397.16, 1380.0],
  ["TopMetal1", 457.64, 60.0], ["TopMetal1", 457.64, 180.0], ["TopMetal1", 457.64, 300.0], ["TopMetal1", 457.64, 420.0], ["TopMetal1", 457.64, 540.0], ["TopMetal1", 457.64, 660.0], ["TopMetal1", 457.64, 780.0], ["TopMetal1", 457.64, 900.0], ["TopMetal1", 457.64, 1020.0], ["TopMetal1", 457.64, 1140.0], ["TopMetal1", 457.64, 1260.0], ["TopMetal1", 457.64, 1380.0],
  ["TopMetal1", 518.12, 60.0], ["TopMetal1", 518.12, 180.0], ["TopMetal1", 518.12, 300.0], ["TopMetal1", 518.12, 420.0], ["TopMetal1", 518.12, 540.0], ["TopMetal1", 518.12, 660.0], ["TopMetal1", 518.12, 780.0], ["TopMetal1", 518.12, 900.0], ["TopMetal1", 518.12, 1020.0], ["TopMetal1", 518.12, 1140.0], ["TopMetal1", 518.12, 1260.0], ["TopMetal1", 518.12, 1380.0],
  ["TopMetal1", 578.60, 60.0], ["TopMetal1", 578.60, 180.0], ["TopMetal1", 578.60, 300.0], ["TopMetal1", 578.60, 420.0], ["TopMetal1", 578.60, 540.0], ["TopMetal1", 578.60, 660.0], ["TopMetal1", 578.60, 780.0], ["TopMetal1", 578.60, 900.0], ["TopMetal1", 578.60, 1020.0], ["TopMetal1", 578.60, 1140.0], ["TopMetal1", 578.60, 1260.0], ["TopMetal1", 578.60, 1380.0],
  ["TopMetal1", 639.08, 60.0], ["TopMetal1", 639.08, 180.0], ["TopMetal1", 639.08, 300.0], ["TopMetal1", 639.08, 420.0], ["TopMetal1", 639.08, 540.0], ["TopMetal1", 639.08, 660.0], ["TopMetal1", 639.08, 780.0], ["TopMetal1", 639.08, 900.0], ["TopMetal1", 639.08, 1020.0], ["TopMetal1", 639.08, 1140.0], ["TopMetal1", 639.08, 1260.0], ["TopMetal1", 639.08, 1380.0],
  ["TopMetal1", 699.56, 60.0], ["TopMetal1", 699.56, 180.0], ["TopMetal1", 699.56, 300.0], ["TopMetal1", 699.56, 420.0], ["TopMetal1", 699.56, 540.0], ["TopMetal1", 699.56, 660.0], ["TopMetal1", 699.56, 780.0], ["TopMetal1", 699.56, 900.0], ["TopMetal1", 699.56, 1020.0], ["TopMetal1", 699.56, 1140.0], ["TopMetal1", 699.56, 1260.0], ["TopMetal1", 699.56, 1380.0],
  ["TopMetal1", 760.04, 60.0], ["TopMetal1", 760.04, 180.0], ["TopMetal1", 760.04, 300.0], ["TopMetal1", 760.04, 420.0], ["TopMetal1", 760.04, 540.0], ["TopMetal1", 760.04, 660.0], ["TopMetal1", 760.04, 780.0], ["TopMetal1", 760.04, 900.0], ["TopMetal1", 760.04, 1020.0], ["TopMetal1", 760.04, 1140.0], ["TopMetal1", 760.04, 1260.0], ["TopMetal1", 760.04, 1380.0],
  ["TopMetal1", 820.52, 60.0], ["TopMetal1", 820.52, 180.0], ["TopMetal1", 820.52, 300.0], ["TopMetal1", 820.52, 420.0], ["TopMetal1", 820.52, 540.0], ["TopMetal1", 820.52, 660.0], ["TopMetal1", 820.52, 780.0], ["TopMetal1", 820.52, 900.0], ["TopMetal1", 820.52, 1020.0], ["TopMetal1", 820.52, 1140.0], ["TopMetal1", 820.52, 1260.0], ["TopMetal1", 820.52, 1380.0],
  ["TopMetal1", 881.00, 60.0], ["TopMetal1", 881.00, 180.0], ["TopMetal1", 881.00, 300.0], ["TopMetal1", 881.00, 420.0], ["TopMetal1", 881.00, 540.0], ["TopMetal1", 881.00, 660.0], ["TopMetal1", 881.00, 780.0], ["TopMetal1", 881.00, 900.0], ["TopMetal1", 881.00, 1020.0], ["TopMetal1", 881.00, 1140.0], ["TopMetal1", 881.00, 1260.0], ["TopMetal1", 881.00, 1380.0],
  ["TopMetal1", 941.48, 60.0], ["TopMetal1", 941.48, 180.0], ["TopMetal1", 941.48, 300.0], ["TopMetal1", 941.48, 420.0], ["TopMetal1", 941.48, 540.0], ["TopMetal1", 941.48, 660.0], ["TopMetal1", 941.48, 780.0], ["TopMetal1", 941.48, 900.0], ["TopMetal1", 941.48, 1020.0], ["TopMetal1", 941.48, 1140.0], ["TopMetal1", 941.48, 1260.0], ["TopMetal1", 941.48, 1380.0],
  ["TopMetal1", 1001.96, 60.0], ["TopMetal1", 1001.96, 180.0], ["TopMetal1", 1001.96, 300.0], ["TopMetal1", 1001.96, 420.0], ["TopMetal1", 1001.96, 540.0], ["TopMetal1", 1001.96, 660.0], ["TopMetal1", 1001.96, 780.0], ["TopMetal1", 1001.96, 900.0], ["TopMetal1", 1001.96, 1020.0], ["TopMetal1", 1001.96, 1140.0], ["TopMetal1", 1001.96, 1260.0], ["TopMetal1", 1001.96, 1380.0],
  ["TopMetal1", 1062.44, 60.0], ["TopMetal1", 1062.44, 180.0], ["TopMetal1", 1062.44, 300.0], ["TopMetal1", 1062.44, 420.0], ["TopMetal1", 1062.44, 540.0], ["TopMetal1", 1062.44, 660.0], ["TopMetal1", 1062.44, 780.0], ["TopMetal1", 1062.44, 900.0], ["TopMetal1", 1062.44, 1020.0], ["TopMetal1", 1062.44, 1140.0], ["TopMetal1", 1062.44, 1260.0], ["TopMetal1", 1062.44, 1380.0],
  ["TopMetal1", 1122.92, 60.0], ["TopMetal1", 1122.92, 180.0], ["TopMetal1", 1122.92, 300.0], ["TopMetal1", 1122.92, 420.0], ["TopMetal1", 1122.92, 540.0], ["TopMetal1", 1122.92, 660.0], ["TopMetal1", 1122.92, 780.0], ["TopMetal1", 1122.92, 900.0], ["TopMetal1", 1122.92, 1020.0], ["TopMetal1", 1122.92, 1140.0], ["TopMetal1", 1122.92, 1260.0], ["TopMetal1", 1122.92, 1380.0],
  ["TopMetal1", 1183.40, 60.0], ["TopMetal1", 1183.40, 180.0], ["TopMetal1", 1183.40, 300.0], ["TopMetal1", 1183.40, 420.0], ["TopMetal1", 1183.40, 540.0], ["TopMetal1", 1183.40, 660.0], ["TopMetal1", 1183.40, 780.0], ["TopMetal1", 1183.40, 900.0], ["TopMetal1", 1183.40, 1020.0], ["TopMetal1", 1183.40, 1140.0], ["TopMetal1", 1183.40, 1260.0], ["TopMetal1", 1183.40, 1380.0],
]
sources.VSS = [
  ["TopMetal1", 25.08, 60.0], ["TopMetal1", 25.08, 180.0], ["TopMetal1", 25.08, 300.0], ["TopMetal1", 25.08, 420.0], ["TopMetal1", 25.08, 540.0], ["TopMetal1", 25.08, 660.0], ["TopMetal1", 25.08, 780.0], ["TopMetal1", 25.08, 900.0], ["TopMetal1", 25.08, 1020.0], ["TopMetal1", 25.08, 1140.0], ["TopMetal1", 25.08, 1260.0], ["TopMetal1", 25.08, 1380.0],
  ["TopMetal1", 85.56, 60.0], ["TopMetal1", 85.56, 180.0], ["TopMetal1", 85.56, 300.0], ["TopMetal1", 85.56, 420.0], ["TopMetal1", 85.56, 540.0], ["TopMetal1", 85.56, 660.0], ["TopMetal1", 85.56, 780.0], ["TopMetal1", 85.56, 900.0], ["TopMetal1", 85.56, 1020.0], ["TopMetal1", 85.56, 1140.0], ["TopMetal1", 85.56, 1260.0], ["TopMetal1", 85.56, 1380.0],
  ["TopMetal1", 146.04, 60.0], ["TopMetal1", 146.04, 180.0], ["TopMetal1", 146.04, 300.0], ["TopMetal1", 146.04, 420.0], ["TopMetal1", 146.04, 540.0], ["TopMetal1", 146.04, 660.0], ["TopMetal1", 146.04, 780.0], ["TopMetal1", 146.04, 900.0], ["TopMetal1", 146.04, 1020.0], ["TopMetal1", 146.04, 1140.0], ["TopMetal1", 146.04, 1260.0], ["TopMetal1", 146.04, 1380.0],
  ["TopMetal1", 206.52, 60.0], ["TopMetal1", 206.52, 180.0], ["TopMetal1", 206.52, 300.0], ["TopMetal1", 206.52, 420.0], ["TopMetal1", 206.52, 540.0], ["TopMetal1", 206.52, 660.0], ["TopMetal1", 206.52, 780.0], ["TopMetal1", 206.52, 900.0], ["TopMetal1", 206.52, 1020.0], ["TopMetal1", 206.52, 1140.0], ["TopMetal1", 206.52, 1260.0], ["TopMetal1", 206.52, 1380.0],
  ["TopMetal1", 267.00, 60.0], ["TopMetal1", 267.00, 180.0], ["TopMetal1", 267.00, 300.0], ["TopMetal1", 267.00, 420.0], ["TopMetal1", 267.00, 540.0], ["TopMetal1", 267.00, 660.0], ["TopMetal1", 267.00, 780.0], ["TopMetal1", 267.00, 900.0], ["TopMetal1", 267.00, 1020.0], ["TopMetal1", 267.00, 1140.0], ["TopMetal1", 267.00, 1260.0], ["TopMetal1", 267.00, 1380.0],
  ["TopMetal1", 327.48, 60.0], ["TopMetal1", 327.48, 180.0], ["TopMetal1", 327.48, 300.0], ["TopMetal1", 327.48, 420.0], ["TopMetal1", 327.48, 540.0], ["TopMetal1", 327.48, 660.0], ["TopMetal1", 327.48, 780.0], ["TopMetal1", 327.48, 900.0], ["TopMetal1", 327.48, 1020.0], ["TopMetal1", 327.48, 1140.0], ["TopMetal1", 327.48, 1260.0], ["TopMetal1", 327.48, 1380.0],
  ["TopMetal1", 387.96, 60.0], ["TopMetal1", 387.96, 180.0], ["TopMetal1", 387.96, 300.0], ["TopMetal1", 387.96, 420.0], ["TopMetal1", 387.96, 540.0], ["TopMetal1", 387.96, 660.0], ["TopMetal1", 387.96, 780.0], ["TopMetal1", 387.96, 900.0], ["TopMetal1", 387.96, 1020.0], ["TopMetal1", 387.96, 1140.0], ["TopMetal1", 387.96, 1260.0], ["TopMetal1", 387.96, 1380.0],
  ["TopMetal1", 448.44, 60.0], ["TopMetal1", 448.44, 180.0], ["TopMetal1", 448.44, 300.0], ["TopMetal1", 448.44, 420.0], ["TopMetal1", 448.44, 540.0], ["TopMetal1", 448.44, 660.0], ["TopMetal1", 448.44, 780.0], ["TopMetal1", 448.44, 900.0], ["TopMetal1", 448.44, 1020.0], ["TopMetal1", 448.44, 1140.0], ["TopMetal1", 448.44, 1260.0], ["TopMetal1", 448.44, 1380.0],
  ["TopMetal1", 508.92, 60.0], ["TopMetal1", 508.92, 180.0], ["TopMetal1", 508.92, 300.0], ["TopMetal1", 508.92, 420.0], ["TopMetal1", 508.92, 540.0], ["TopMetal1", 508.92, 660.0], ["TopMetal1", 508.92, 780.0], ["TopMetal1", 508.92, 900.0], ["TopMetal1", 508.92, 1020.0], ["TopMetal1", 508.92, 1140.0], ["TopMetal1", 508.92, 1260.0], ["TopMetal1", 508.92, 1380.0],
  ["TopMetal1", 569.40, 60.0], ["TopMetal1", 569.40, 180.0], ["TopMetal1", 569.40, 300.0], ["TopMetal1", 569.40, 420.0], ["TopMetal1", 569.40, 540.0], ["TopMetal1", 569.40, 660.0], ["TopMetal1", 569.40, 780.0], ["TopMetal1", 569.40, 900.0], ["TopMetal1", 569.40, 1020.0], ["TopMetal1", 569.40, 1140.0], ["TopMetal1", 569.40, 1260.0], ["TopMetal1", 569.40, 1380.0],
  ["TopMetal1", 629.88, 60.0], ["TopMetal1", 629.88, 180.0], ["TopMetal1", 629.88, 300.0], ["TopMetal1", 629.88, 420.0], ["TopMetal1", 629.88, 540.0], ["TopMetal1", 629.88, 660.0], ["TopMetal1", 629.88, 780.0], ["TopMetal1", 629.88, 900.0], ["TopMetal1", 629.88, 1020.0], ["TopMetal1", 629.88, 1140.0], ["TopMetal1", 629.88, 1260.0], ["TopMetal1", 629.88, 1380.0],
  ["TopMetal1", 690.36, 60.0], ["TopMetal1", 690.36, 180.0], ["TopMetal1", 690.36, 300.0], ["TopMetal1", 690.36, 420.0], ["TopMetal1", 690.36, 540.0], ["TopMetal1", 690.36, 660.0], ["TopMetal1", 690.36, 780.0], ["TopMetal1", 690.36, 900.0], ["TopMetal1", 690.36, 1020.0], ["TopMetal1", 690.36, 1140.0], ["TopMetal1", 690.36, 1260.0], ["TopMetal1", 690.36, 1380.0],
  ["TopMetal1", 750.84, 60.0], ["TopMetal1", 750.84, 180.0], ["TopMetal1", 750.84, 300.0], ["TopMetal1", 750.84, 420.0], ["TopMetal1", 750.84, 540.0], ["TopMetal1", 750.84, 660.0], ["TopMetal1", 750.84, 780.0], ["TopMetal1", 750.84, 900.0], ["TopMetal1", 750.84, 1020.0], ["TopMetal1", 750.84, 1140.0], ["TopMetal1", 750.84, 1260.0], ["TopMetal1", 750.84, 1380.0],
  ["TopMetal1", 811.32, 60.0], ["TopMetal1", 811.32, 180.0], ["TopMetal1", 811.32, 300.0], ["TopMetal1", 811.32, 420.0], ["TopMetal1", 811.32, 540.0], ["TopMetal1", 811.32, 660.0], ["TopMetal1", 811.32, 780.0], ["TopMetal1", 811.32, 900.0], ["TopMetal1", 811.32, 1020.0], ["TopMetal1", 811.32, 1140.0], ["TopMetal1", 811.32, 1260.0], ["TopMetal1", 811.32, 1380.0],
  ["TopMetal1", 871.80, 60.0], ["TopMetal1", 871.80, 180.0], ["TopMetal1", 871.80, 300.0], ["TopMetal1", 871.80, 420.0], ["TopMetal1", 871.80, 540.0], ["TopMetal1", 871.80, 660.0], ["TopMetal1", 871.80, 780.0], ["TopMetal1", 871.80, 900.0], ["TopMetal1", 871.80, 1020.0], ["TopMetal1", 871.80, 1140.0], ["TopMetal1", 871.80, 1260.0], ["TopMetal1", 871.80, 1380.0],
  ["TopMetal1", 932.28, 60.0], ["TopMetal1", 932.28, 180.0], ["TopMetal1", 932.28, 300.0], ["TopMetal1", 932.28, 420.0], ["TopMetal1", 932.28, 540.0], ["TopMetal1", 932.28, 660.0], ["TopMetal1", 932.28, 780.0], ["TopMetal1", 932.28, 900.0], ["TopMetal1", 932.28, 1020.0], ["TopMetal1", 932.28, 1140.0], ["TopMetal1", 932.28, 1260.0], ["TopMetal1", 932.28, 1380.0],
  ["TopMetal1", 992.76, 60.0], ["TopMetal1", 992.76, 180.0], ["TopMetal1", 992.76, 300.0], ["TopMetal1", 992.76, 420.0], ["TopMetal1", 992.76, 540.0], ["TopMetal1", 992.76, 660.0], ["TopMetal1", 992.76, 780.0], ["TopMetal1", 992.76, 900.0], ["TopMetal1", 992.76, 1020.0], ["TopMetal1", 992.76, 1140.0], ["TopMetal1", 992.76, 1260.0], ["TopMetal1", 992.76, 1380.0],
  ["TopMetal1", 1053.24, 60.0], ["TopMetal1", 1053.24, 180.0], ["TopMetal1", 1053.24, 300.0], ["TopMetal1", 1053.24, 420.0], ["TopMetal1", 1053.24, 540.0], ["TopMetal1", 1053.24, 660.0], ["TopMetal1", 1053.24, 780.0], ["TopMetal1", 1053.24, 900.0], ["TopMetal1", 1053.24, 1020.0], ["TopMetal1", 1053.24, 1140.0], ["TopMetal1", 1053.24, 1260.0], ["TopMetal1", 1053.24, 1380.0],
  ["TopMetal1", 1113.72, 60.0], ["TopMetal1", 1113.72, 180.0], ["TopMetal1", 1113.72, 300.0], ["TopMetal1", 1113.72, 420.0], ["TopMetal1", 1113.72, 540.0], ["TopMetal1", 1113.72, 660.0], ["TopMetal1", 1113.72, 780.0], ["TopMetal1", 1113.72, 900.0], ["TopMetal1", 1113.72, 1020.0], ["TopMetal1", 1113.72, 1140.0], ["TopMetal1", 1113.72, 1260.0], ["TopMetal1", 1113.72, 1380.0],
  ["TopMetal1", 1174.20, 60.0], ["TopMetal1", 1174.20, 180.0], ["TopMetal1", 1174.20, 300.0], ["TopMetal1", 1174.20, 420.0], ["TopMetal1", 1174.20, 540.0], ["TopMetal1", 1174.20, 660.0], ["TopMetal1", 1174.20, 780.0], ["TopMetal1", 1174.20, 900.0], ["TopMetal1", 1174.20, 1020.0], ["TopMetal1", 1174.20, 1140.0], ["TopMetal1", 1174.20, 1260.0], ["TopMetal1", 1174.20, 1380.0],
]

[[mode]]
name = "func"
sdc = ["constraints/fec_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets, from the top's
[[timing.port]]
name = ["phy_rx_symbol", "phy_rx_erasure", "phy_rx_frame"]
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["phy_tx_symbol", "phy_tx_frame"]
modes = ["func"]
output_ns = [-0.1, 9.2]
against = "pin"

[[timing.port]]
name = ["div_phase", "rst_*"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["dn_*", "stat_*", "up_*", "cfg_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan flops, chains and the gates' test enables come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en joins every scan flop and clock gate there"

# lockup latches where a stitched chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another goes through a negative-level lockup latch, so shift holds across the trees' skew"

# the partition's port list keeps scan_mode for the integrator, but its clock muxes and reset
# bypasses sit in the top
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock muxes and the reset synchronizer bypass that scan_mode drives are in the top's clock unit; inside the partition the chains and clock gates take scan_en alone"
