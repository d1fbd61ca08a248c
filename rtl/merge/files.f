rtl/merge/merge_lut.v
rtl/merge/merge_stamp_decoder.v
rtl/merge/ordered_merge.v
