# the placed design without the supply mesh, at a resolution where cells still show
read_db $::env(BUILD_DIR)/placed.odb
save_image -resolution 0.04 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/placed_full.png
