# moves the west edge of the cfg_req pin shape, which the pin comparison must report
/^  PIN cfg_req$/,/^  END cfg_req$/s/RECT  [0-9.]* /RECT  0.48 /
