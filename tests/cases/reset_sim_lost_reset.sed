# The verdict queue's done pointer loses its reset, so vd_valid follows an unknown pointer
/^ *done_pointer <= 4'd0;$/d
