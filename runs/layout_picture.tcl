# Picture of a layout database for the README, drawn without a display.
# The supply straps are hidden, or they would cover the signal wires.
read_db $::env(LAYOUT_DB)
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(LAYOUT_PICTURE)
