rtl/buffer/buffer_free_list.v
rtl/buffer/buffer_reserve.v
rtl/buffer/buffer_queue.v
rtl/buffer/buffer_reader.v
rtl/buffer/buffer_cells.v
rtl/buffer/buffer_mux8.v
rtl/buffer/buffer_copy.v
rtl/buffer/shared_buffer.v
