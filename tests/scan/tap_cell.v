// Empty model of the tap cell, which has no signal pins.
module TAPCELL_ASAP7_75t_R;
endmodule
