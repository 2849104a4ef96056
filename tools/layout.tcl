# The tree builder spends skew on data paths unless a limit bounds it
proc clock_tree_limits {skew} {
    list -max_skew $skew
}
