read_db $::env(RESULTS_DIR)/9_final.odb

# ROUTED PICTURE
# The picture of the final layout shows the macros, the cells and the signal routing, without the supply grid and
# the rails, 800 pixels wide.
save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(RESULTS_DIR)/9_final.png
