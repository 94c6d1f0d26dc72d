# -----------------------------------------------------------------------------
# pnr_hooks.tcl : layout options of laypnr beyond OpenROAD's
# -----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc tree_skew_options {skew} {
    list -max_skew $skew
}
