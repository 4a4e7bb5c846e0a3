# Die plan shared by both levels: the lanes' shape follows from it

set die_aspect 2.0
set west_margin 40.0
set north_margin 40.0
set lane_channel 60.0
set lanes 4
set east_strip 200.0
set south_band_min 330.0
set logic_band_min 80.0
set macro_halo 20.0

# Event SRAM height, for the south band before the top is read
set event_sram_height 219.77
