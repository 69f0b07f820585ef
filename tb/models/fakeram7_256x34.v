// ============================================================================
// fakeram7_256x34.v : behavioural 256x34 SRAM with fault injection
// ============================================================================

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 34;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input      [7:0]      addr_in;
  input                 we_in;
  input      [BITS-1:0] wd_in;
  input                 clk;
  input                 ce_in;

  reg [BITS-1:0] mem [0:255];

  reg            stuck_on;
  reg [7:0]      stuck_addr;
  reg [BITS-1:0] stuck_mask;
  reg            stuck_value;

  reg            couple_on;
  reg [7:0]      couple_aggressor;
  reg [7:0]      couple_victim;
  reg [BITS-1:0] couple_mask;
  reg            couple_rise;
  reg            couple_value;

  integer i;

  // Contents, stuck bit and coupling fault
  initial begin : setup
    string spec;
    string name;
    string path;
    int    fields [0:2];
    int    field;
    int    start;
    int    pos;
    int    bit_index;

    reg [8*96-1:0]  couple_text;
    reg [8*200-1:0] couple_path;
    reg [7:0]       char;
    integer         values [0:4];
    integer         text_len;
    integer         path_len;
    integer         name_end;
    integer         k;
    integer         digit;
    integer         same;

    for (i = 0; i < 256; i = i + 1)
      for (pos = 0; pos < BITS; pos = pos + 1)
        mem[i][pos] = $urandom_range(1, 0);
    rd_out      = {BITS{1'b0}};
    stuck_on    = 1'b0;
    stuck_addr  = 8'd0;
    stuck_mask  = {BITS{1'b0}};
    stuck_value = 1'b0;

    // +sram_stuck=NAME:ADDR:BIT:VALUE, NAME a substring of this instance path
    if ($value$plusargs("sram_stuck=%s", spec)) begin
      pos = 0;
      while (pos < spec.len() && spec.getc(pos) != ":")
        pos = pos + 1;
      name  = spec.substr(0, pos - 1);
      start = pos + 1;
      field = 0;
      for (pos = start; pos <= spec.len(); pos = pos + 1) begin
        if (pos == spec.len() || spec.getc(pos) == ":") begin
          if (field < 3)
            fields[field] = (field == 0) ? spec.substr(start, pos - 1).atohex()
                                         : spec.substr(start, pos - 1).atoi();
          field = field + 1;
          start = pos + 1;
        end
      end
      path = $sformatf("%m");
      if (field == 3 && name.len() > 0) begin
        for (pos = 0; pos + name.len() <= path.len(); pos = pos + 1)
          if (path.substr(pos, pos + name.len() - 1) == name)
            stuck_on = 1'b1;
      end
      if (stuck_on) begin
        bit_index   = fields[1] % BITS;
        stuck_addr  = fields[0][7:0];
        stuck_mask  = {{(BITS - 1) {1'b0}}, 1'b1} << bit_index;
        stuck_value = fields[2][0];
        $display("SRAM %m: address %02x bit %0d stuck at %0d", stuck_addr, bit_index, stuck_value);
      end
    end

    // +sram_couple=NAME:AGGRESSOR:VICTIM:BIT:EDGE:VALUE, NAME a substring of
    // this instance path, the two words in hexadecimal: an idempotent coupling
    // fault. A write that takes bit BIT of word AGGRESSOR from 0 to 1 (EDGE 1)
    // or from 1 to 0 (EDGE 0) sets the same bit of word VICTIM to VALUE.
    // Unlike a stuck bit, it can first show in the last element of March C-,
    // at an address that no write follows. The option is read into plain
    // vectors, so that Icarus reads this part too.
    couple_on        = 1'b0;
    couple_aggressor = 8'd0;
    couple_victim    = 8'd0;
    couple_mask      = {BITS{1'b0}};
    couple_rise      = 1'b0;
    couple_value     = 1'b0;
    couple_text      = 0;
    couple_path      = 0;
    if ($value$plusargs("sram_couple=%s", couple_text)) begin
      // Character i of a text of n characters is bits [8(n-1-i)+7:8(n-1-i)]
      text_len = 0;
      for (k = 0; k < 96; k = k + 1)
        if (couple_text[8*k +: 8] != 8'd0)
          text_len = k + 1;
      name_end = text_len;
      for (pos = text_len - 1; pos >= 0; pos = pos - 1)
        if (couple_text[8*(text_len-1-pos) +: 8] == ":")
          name_end = pos;
      for (k = 0; k < 5; k = k + 1)
        values[k] = 0;
      field = 0;
      for (pos = name_end + 1; pos < text_len; pos = pos + 1) begin
        char = couple_text[8*(text_len-1-pos) +: 8];
        if (char == ":") begin
          field = field + 1;
        end else if (field < 5) begin
          if (char >= "0" && char <= "9")
            digit = char - "0";
          else if (char >= "a" && char <= "f")
            digit = char - "a" + 10;
          else if (char >= "A" && char <= "F")
            digit = char - "A" + 10;
          else
            digit = 0;
          values[field] = values[field] * ((field < 2) ? 16 : 10) + digit;
        end
      end
      $sformat(couple_path, "%m");
      path_len = 0;
      for (k = 0; k < 200; k = k + 1)
        if (couple_path[8*k +: 8] != 8'd0)
          path_len = k + 1;
      if (field == 4 && name_end > 0) begin
        for (pos = 0; pos + name_end <= path_len; pos = pos + 1) begin
          same = 1;
          for (k = 0; k < name_end; k = k + 1)
            if (couple_path[8*(path_len-1-pos-k) +: 8] != couple_text[8*(text_len-1-k) +: 8])
              same = 0;
          if (same)
            couple_on = 1'b1;
        end
      end
      if (couple_on) begin
        couple_aggressor = values[0];
        couple_victim    = values[1];
        couple_mask      = {{(BITS - 1) {1'b0}}, 1'b1} << (values[2] % BITS);
        couple_rise      = values[3] != 0;
        couple_value     = values[4] != 0;
        $display("SRAM %m: a write taking bit %0d of address %02x %s sets it to %0d at address %02x",
                 values[2] % BITS, couple_aggressor, couple_rise ? "from 0 to 1" : "from 1 to 0", couple_value,
                 couple_victim);
      end
    end
  end

  // Access: the read returns the old word, a write replaces it
  always @(posedge clk) begin
    if (ce_in) begin
      if (stuck_on && addr_in == stuck_addr)
        rd_out <= stuck_value ? (mem[addr_in] | stuck_mask) : (mem[addr_in] & ~stuck_mask);
      else
        rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (couple_on && addr_in == couple_aggressor && addr_in != couple_victim
            && (mem[addr_in] & couple_mask) == (couple_rise ? {BITS{1'b0}} : couple_mask)
            && (wd_in & couple_mask) == (couple_rise ? couple_mask : {BITS{1'b0}}))
          mem[couple_victim] <= couple_value ? (mem[couple_victim] | couple_mask)
                                             : (mem[couple_victim] & ~couple_mask);
      end
    end
  end

endmodule
