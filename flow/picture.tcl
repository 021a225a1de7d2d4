# readme picture, written to doc/layout.png by make layout-picture and to doc/layout_1p25g.png by make grade-layout-picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 640.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
