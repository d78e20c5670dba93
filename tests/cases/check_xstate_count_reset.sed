/buffer_count <= '0;/d
