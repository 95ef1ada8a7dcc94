set fp_long_net_layers {M4 M6}
set fp_track_share 0.55
set fp_band_margin_um 1.08
