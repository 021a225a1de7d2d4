# flow settings that reserve a quarter of the M7 tracks instead of a third
set m7_band_pitch 8.192
