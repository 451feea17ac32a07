set_load 5 [all_outputs]
