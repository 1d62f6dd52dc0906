module pis_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic [63:0] sample_pos,
  output logic [23:0] priority_order,
  output logic        force_center,
  output logic        commit,
  input  logic        commit_pending,
  input  logic        config_valid,
  input  logic        idle,
  input  logic [2:0]  error,
  output logic [2:0]  error_clear
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_ERROR = 3'd2;
  localparam logic [2:0] INDEX_COMMIT = 3'd3;
  localparam logic [2:0] INDEX_SAMPLE_POS0 = 3'd4;
  localparam logic [2:0] INDEX_SAMPLE_POS1 = 3'd5;
  localparam logic [2:0] INDEX_PRIORITY = 3'd6;
  localparam logic [2:0] INDEX_CONTROL = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h5049_5303;
  localparam logic [31:0] SAMPLE_POS0_RESET = 32'hBD15_3FD1;
  localparam logic [31:0] SAMPLE_POS1_RESET = 32'h9773_F95B;
  localparam logic [23:0] PRIORITY_RESET = 24'hFA_C688;

  logic        phase_pending;
  logic        phase_pending_next;
  logic        ready;
  logic        response;
  logic [31:0] read_data;
  logic        write_pending;
  logic [2:0]  write_index;
  logic [31:0] sample_pos0;
  logic [31:0] sample_pos1;
  logic [23:0] priority_value;
  logic        control;

  // address phase
  logic       transfer;
  logic [2:0] index;
  logic       mapped;
  logic       read_only;
  logic       legal;

  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike
  logic unused_transfer_type;

  assign unused_transfer_type = ahb_htrans[0];
  assign transfer = ahb_hsel && ahb_htrans[1];
  assign index = ahb_haddr[4:2];
  assign mapped = ahb_haddr[11:5] == 7'd0 && ahb_haddr[1:0] == 2'd0;
  assign read_only = index == INDEX_ID || index == INDEX_STATUS;
  assign legal = mapped && ahb_hsize == 3'd2 && !(ahb_hwrite && read_only);

  // write at the end of its data phase
  logic        write_now;
  logic [31:0] sample_pos0_next;
  logic [31:0] sample_pos1_next;
  logic [23:0] priority_next;
  logic        control_next;

  assign write_now = write_pending && ahb_hready;
  assign commit = write_now && write_index == INDEX_COMMIT && ahb_hwdata[0];
  assign error_clear = (write_now && write_index == INDEX_ERROR) ? ahb_hwdata[2:0] : 3'd0;
  assign sample_pos0_next = (write_now && write_index == INDEX_SAMPLE_POS0) ? ahb_hwdata : sample_pos0;
  assign sample_pos1_next = (write_now && write_index == INDEX_SAMPLE_POS1) ? ahb_hwdata : sample_pos1;
  assign priority_next = (write_now && write_index == INDEX_PRIORITY) ? ahb_hwdata[23:0] : priority_value;
  assign control_next = (write_now && write_index == INDEX_CONTROL) ? ahb_hwdata[0] : control;

  // read mux
  // A read whose address phase meets the end of a write data phase is given the written value,
  // and STATUS counts a COMMIT ending at the same edge as pending.
  logic [31:0] read_value;

  always_comb begin
    case (index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_STATUS: read_value = {29'd0, idle, config_valid, commit_pending || commit};
      INDEX_ERROR: read_value = {29'd0, error};
      INDEX_SAMPLE_POS0: read_value = sample_pos0_next;
      INDEX_SAMPLE_POS1: read_value = sample_pos1_next;
      INDEX_PRIORITY: read_value = {8'd0, priority_next};
      INDEX_CONTROL: read_value = {31'd0, control_next};
      default: read_value = 32'd0;
    endcase
  end

  // pending data phase of this slave
  // This flop has no reset, so that an address phase that the bus completes while fab reset is
  // asserted is still seen and answered with ERROR after the release.
  assign phase_pending_next = ahb_hready ? transfer : phase_pending;

  always_ff @(posedge fab_clk) begin
    phase_pending <= phase_pending_next;
  end

  // response state
  // ready and response give the data phase: 1 0 OKAY, 0 1 first ERROR cycle, 1 1 second ERROR
  // cycle. During reset both outputs are masked, and the state is set up so that a pending data
  // phase starts its ERROR response in the first cycle after the release.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ready <= !phase_pending_next;
      response <= phase_pending_next;
      write_pending <= 1'b0;
      write_index <= 3'd0;
      read_data <= 32'd0;
    end else if (!ready) begin
      ready <= 1'b1;
      response <= 1'b1;
    end else if (ahb_hready) begin
      ready <= !transfer || legal;
      response <= transfer && !legal;
      write_pending <= transfer && legal && ahb_hwrite;
      write_index <= index;
      read_data <= (transfer && legal && !ahb_hwrite) ? read_value : 32'd0;
    end
  end

  // configuration registers
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      sample_pos0 <= SAMPLE_POS0_RESET;
      sample_pos1 <= SAMPLE_POS1_RESET;
      priority_value <= PRIORITY_RESET;
      control <= 1'b0;
    end else begin
      sample_pos0 <= sample_pos0_next;
      sample_pos1 <= sample_pos1_next;
      priority_value <= priority_next;
      control <= control_next;
    end
  end

  assign ahb_hreadyout = ready && fab_rst_n;
  assign ahb_hrdata = read_data;
  assign ahb_hresp = response && fab_rst_n;
  assign sample_pos = {sample_pos1, sample_pos0};
  assign priority_order = priority_value;
  assign force_center = control;

endmodule
