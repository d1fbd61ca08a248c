rtl/merge/ordered_merge.v
