# the design without the supply mesh, at a resolution where cells still show
set stage $::env(PICTURE_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
save_image -resolution 0.04 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/${stage}_full.png
