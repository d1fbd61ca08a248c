rtl/merge/merge_lut.v
rtl/merge/ordered_merge.v
