// Generic gates for zero-delay netlist runs

module \$_BUF_ (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

module \$_NOT_ (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module \$_AND_ (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule

module \$_XOR_ (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A ^ B;
endmodule

module \$_DFF_P_ (
  input  logic C,
  input  logic D,
  output logic Q
);
  always @(posedge C)
    Q <= D;
endmodule

module \$_DFFE_PP_ (
  input  logic C,
  input  logic D,
  input  logic E,
  output logic Q
);
  always @(posedge C)
    if (E)
      Q <= D;
endmodule

module \$_DFF_PP0_ (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);
  always @(posedge C or posedge R)
    if (R)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

// Early twins of the flops, for registers on a generated clock. They take
// the values from before the parent clock's edge, as silicon with hold met
// does, while a flop on a generated clock in zero-delay simulation sees its
// edge a round of updates late and takes the new values. The snapshot at
// the parent edge runs before any update of that edge.

module early_DFF_P (
  input  logic C,
  input  logic D,
  input  logic S,
  output logic Q
);
  logic data_before;

  always @(posedge S)
    data_before = D;

  always @(posedge C)
    Q <= data_before;
endmodule

module early_DFFE_PP (
  input  logic C,
  input  logic D,
  input  logic E,
  input  logic S,
  output logic Q
);
  logic data_before;
  logic enable_before;

  always @(posedge S) begin
    data_before = D;
    enable_before = E;
  end

  always @(posedge C)
    if (enable_before)
      Q <= data_before;
endmodule
