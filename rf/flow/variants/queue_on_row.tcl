
# ------------------------------------------------------------------
# Variant queue_on_row  Queue macro on the operand row's east end
# ------------------------------------------------------------------

# The queue macro stands on B1, two halos above it, so that the
# accumulator lies at the north end of the stream B channel beside the
# tree, and the north-east is left to the registers and iterators
#   key    x               y
set macro_places {
    a0     {west 0.0}      {south}
    a1     {after a0 19.9} {south}
    b0     {after a1 4.0}  {south}
    b1     {east}          {south}
    r0     {west 18.0}     {north}
    r1     {after r0 4.0}  {north}
    queue  {east}          {above b1 4.0}
}
