set fp_regions {
  {left {0.000 0.000 5.000 20.000}}
}
set fp_channels {
  {16.000 30.000 20.000 40.000}
}
set fp_band {0.000 0.000 16.000 20.000}
