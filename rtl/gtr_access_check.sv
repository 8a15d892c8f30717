// Access check against a descriptor

module gtr_access_check
  import gtr_pkg::*;
(
  input  logic [1:0]         state,
  input  logic [HOST_W-1:0]  owner,
  input  logic               tier,
  input  logic [HOST_W-1:0]  host,
  output logic               allowed,
  output logic               far
);

  // private pages admit their owner, shared pages every host
  always_comb begin
    case (state)
      STATE_PRIVATE: allowed = (owner == host);
      STATE_SHARED: allowed = 1'b1;
      default: allowed = 1'b0;
    endcase
  end

  assign far = allowed & tier;

endmodule
