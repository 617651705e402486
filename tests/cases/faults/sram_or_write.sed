# The kit's write, which ORs the new word into the old one, in place of the
# overwriting write of the project's SRAM models.
s/^            mem\[addr_in\] <= wd_in;$/            mem[addr_in] <= wd_in | mem[addr_in];/
