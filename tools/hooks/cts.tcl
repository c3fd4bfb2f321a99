# The tree builder spends skew on setup unless a bound is given, so the tile's limit goes to it.
lappend cts_arguments -max_skew $clock_skew_limit
