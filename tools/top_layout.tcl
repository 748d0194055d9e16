# The router's repair also buffers nets against crosstalk from their
# neighbours, which no limit of the specification asks for. After the top's
# global route it put 51,851 buffers on 45,451 nets, against 4,317 on 4,218
# nets with these cures off, and the east column overflowed again. Only the
# limits on slew, load and timing stay.
set_signoff_parts -noise_cures 0
