# window_builder.sv: a reset leaves an output line of an open frame
s/in_frame                 <= 1'b0;/in_frame                 <= 1'b1;/
s/next_in_width            <= 1'b0;/next_in_width            <= 1'b1;/
s/line_output              <= 1'b0;/line_output              <= 1'b1;/
