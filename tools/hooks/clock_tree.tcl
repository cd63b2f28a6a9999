# laypnr builds the latencies set on clock pins into the tree as skew, and bounds all other skew
set clustering {}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend clustering -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew {*}$clustering
