# window_builder.sv: rows 3 and 4 keep their row buffer's word at kernel 3
s/(row_active\[r\] \&\& row_present\[r\]) ? row_pixel\[r\] : '0;/row_present[r] ? row_pixel[r] : '0;/
