// Uniform pixel flags

module uniform_flags (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear_all,
  input  logic [7:0] read_addr,
  output logic       read_uniform,
  input  logic       write_en,
  input  logic [7:0] write_addr,
  input  logic       write_value
);

  logic [255:0] flags;
  logic         write_hit;

  // Write from the decision register
  // The update is applied one edge after the decision that made it, and the
  // read below takes it from the write port meanwhile, so the next decision
  // always sees it. This keeps the 256 write enables off the decision path.
  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      flags <= '0;
    end else if (write_en) begin
      flags[write_addr] <= write_value;
    end
  end

  // Read with bypass of the pending write
  assign write_hit = write_en && (write_addr == read_addr);
  assign read_uniform = write_hit ? write_value : flags[read_addr];

endmodule
