# The second edit names an instance that the top does not have.
size load_slew17994 sg13g2_buf_8
size u_nowhere.repeater sg13g2_buf_4
