# laypnr builds the latencies set on clock pins into the tree as skew, and bounds all other skew
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew
