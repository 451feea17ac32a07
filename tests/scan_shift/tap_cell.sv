// Empty model of the kit's tap cell, which has supply pins only.
module TAPCELL_ASAP7_75t_L;
endmodule
