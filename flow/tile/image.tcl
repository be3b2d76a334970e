# Placement picture of the top: partitions and the top's cells, without wiring
# Cells under a pixel are not drawn, so the picture is taken large and made
# small afterwards.

read_db $::env(IMAGE_DB)
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
