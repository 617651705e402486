# The splatter's pair ready takes 1 in reset instead of 0, so it is high
# whenever the port gates are open and the splatter is still in reset.
/^  \/\/ PAIR READY$/,/^  end$/s/^      pair_ready <= 1'b0;$/      pair_ready <= 1'b1;/
