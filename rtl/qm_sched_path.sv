// Scheduler request and status path
module qm_sched_path
  import qm_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 32
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               in_service,

  input  logic [SLICES-1:0]                  sched_req_valid,
  output logic [SLICES-1:0]                  sched_req_ready,
  output logic [SLICES*QUEUES_PER_SLICE-1:0] qstat_nonempty,
  output logic [PORTS-1:0]                   qstat_port_ready,

  output logic [SLICES-1:0]                  slice_sched_req_valid,
  input  logic [SLICES-1:0]                  slice_sched_req_ready,
  input  logic [SLICES*QUEUES_PER_SLICE-1:0] slice_qstat_nonempty,
  input  logic [PORTS-1:0]                   slice_qstat_port_ready
);

  logic [SLICES-1:0]                  request_ready_q;
  logic [SLICES*QUEUES_PER_SLICE-1:0] nonempty_q;
  logic [PORTS-1:0]                   port_ready_q;

  // repeat the slice status beside the east pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready_q <= '0;
      nonempty_q <= '0;
      port_ready_q <= '0;
    end else begin
      request_ready_q <= slice_sched_req_ready;
      nonempty_q <= slice_qstat_nonempty;
      port_ready_q <= slice_qstat_port_ready;
    end
  end

  assign sched_req_ready = request_ready_q & {SLICES{in_service}};
  assign qstat_nonempty = nonempty_q;
  assign qstat_port_ready = port_ready_q & {PORTS{in_service}};

  // Pass a request to the slice only when these pins accept it. The slice
  // then never keeps a request that the scheduler saw refused, even in the
  // cycle where the two reset synchronizers release apart.
  assign slice_sched_req_valid = sched_req_valid & sched_req_ready;

endmodule
