# The DONE status bit of IRQ_STATUS keeps its value until an event or a write
# of 1 clears it, so without its reset irq is unknown once DONE is enabled.
/^      done_status    <= 1'b0;$/d
