# the tree builder trades skew for slack unless it is bounded, and aims its
# slew at the limit itself unless told to keep some in hand for extraction
lappend cts_options -max_skew $clock_skew_limit -max_slew $clock_slew_target
