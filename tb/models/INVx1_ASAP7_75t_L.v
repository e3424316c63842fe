// Behavioural model of the kit's inverter for simulation outside sign-off.
module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule
