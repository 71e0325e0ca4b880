// Output buffer and LLR stream. Elements that are sent wait here for
// m_axis_tready; the others are dropped on arrival. Every place freed, by a
// handshake or a drop, goes back to the sequencer as a credit, so the
// pipelines in front never have to stall. The port registers run on
// port_clk, the ungated core clock, and the buffer on the back end's gated
// clock.
module llr_output #(
  parameter int ENTRIES = 23
) (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // demapped elements, tag {n, k, send, last}
  input  logic        in_valid,
  input  logic [35:0] in_llr,
  input  logic [18:0] in_tag,

  // stream
  output logic [35:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic [1:0]  credit_return,

  // loads pending, for the back end's clock gate
  output logic        activity
);

  localparam int POINTER = $clog2(ENTRIES);

  logic               arrive;
  logic               waiting;
  logic [POINTER:0]   count_held;
  logic [POINTER:0]   count_taken;
  logic [POINTER-1:0] tail_next;
  logic [POINTER-1:0] head_next;
  logic               drop;
  logic               port_free;
  logic               from_buffer;
  logic               bypass;
  logic               push;
  logic [53:0]        entry [2**POINTER];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic [53:0]        head_entry;
  logic               port_load;
  logic [53:0]        port_entry;

  assign arrive = in_valid && in_tag[1];
  assign drop = in_valid && !in_tag[1];
  assign waiting = (count != '0);
  assign port_free = !m_axis_tvalid || m_axis_tready;
  assign from_buffer = port_free && waiting;
  assign bypass = port_free && !waiting && arrive;
  assign push = arrive && !bypass;

  // m_axis_tready arrives late in the cycle, so both outcomes are prepared
  // and it only selects between them. An arriving element is written at the
  // tail even when it bypasses the buffer, for the same reason.
  assign count_held = count + (POINTER+1)'(arrive);
  assign count_taken = waiting ? count + (POINTER+1)'(arrive) - 1'b1 : '0;
  assign tail_next = (tail == POINTER'(ENTRIES - 1)) ? '0 : tail + 1'b1;
  assign head_next = (head == POINTER'(ENTRIES - 1)) ? '0 : head + 1'b1;

  // buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail_next;
      if (from_buffer)
        head <= head_next;
      count <= port_free ? count_taken : count_held;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [53:0] element;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrive && tail == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      element <= {in_tag[0], in_tag[18:2], in_llr};
    end

    assign entry[i] = element;
  end

  for (genvar i = ENTRIES; i < 2**POINTER; i++) begin : g_unused
    assign entry[i] = '0;
  end

  assign head_entry = entry[head];

  // The sequencer's credit keeps the buffer from overflowing.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) push |-> (32'(count) < ENTRIES) || from_buffer);

  // port registers, loaded through a hold multiplexer
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n)
      m_axis_tvalid <= 1'b0;
    else if (port_free)
      m_axis_tvalid <= from_buffer || bypass;
  end

  // The port registers load through one enable and a two-way select. Written
  // as an else-if chain on from_buffer and bypass, which exclude each other,
  // they left an open value (x) in the equivalence check's reference.
  assign port_load = from_buffer || bypass;
  assign port_entry = from_buffer ? head_entry : {in_tag[0], in_tag[18:2], in_llr};

  // tlast is a control output, so it is reset like tvalid
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n)
      m_axis_tlast <= 1'b0;
    else if (port_load)
      m_axis_tlast <= port_entry[53];
  end

  always_ff @(posedge port_clk) begin
    if (port_load) begin
      m_axis_tuser <= port_entry[52:36];
      m_axis_tdata <= port_entry[35:0];
    end
  end

  // credits back to the sequencer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      credit_return <= '0;
    else
      credit_return <= 2'(m_axis_tvalid && m_axis_tready) + 2'(drop);
  end

  // A handshake at the port returns a credit, so m_axis_tvalid is a term.
  assign activity = in_valid || waiting || m_axis_tvalid || (credit_return != 2'd0);

endmodule
