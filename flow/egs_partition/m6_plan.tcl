# M6 PLAN
# M6 tracks lie at y = 0.016 + 0.064 t. Each period of 45 tracks (2.88 um) holds a VDD and a VSS
# strap of 0.544 um centred on its tracks 5 and 15, whose 0.072 um spacing blocks tracks 0 to 20, the
# top's band on tracks 21 to 35 (a third of the period), and the partition's own tracks 36 to 44. The
# first period starts at track 20, so that the first VDD strap lies wholly on the M5 VDD straps, which
# begin at the first VDD rail (y = 1.327 um).
set m6_track_offset 0.016
set m6_track_pitch 0.064
set m6_period 45
set m6_first_track 20
set m6_strap_width 0.544
set m6_strap_tracks {VDD 5 VSS 15}
set m6_band_first 21
set m6_band_last 35
