# the TAP's output enable register loses its reset
/tdo_en <= 1'b0;/d
