read_db [file join $::env(FLOW_DIR) 6_final.odb]
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $::env(FLOW_DIR) layout.png]
