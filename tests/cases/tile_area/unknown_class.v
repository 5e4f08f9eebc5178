// ==================================================================
// unknown_class.v
// Tile netlist with a cell of no known class
// ==================================================================

// expect  function MUX2 fits no cell class

module rbf_tile (select, a, b, y);
    input select;
    input a;
    input b;
    output y;

    MUX2x1_ASAP7_75t_L u_output_choice (.S(select), .A(a), .B(b), .Y(y));
endmodule
