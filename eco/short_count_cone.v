// ============================================================================
// short_count_cone.v  --  next state of SHORT_COUNT for the ECO 2 stage
// ============================================================================

// The counter's next state in terms of the nets that release 2.1 has. It is
// mapped onto the spare masters alone and wired into the routed database.
// The ECO netlist is proved equal to the patched RTL, which holds the same
// function in azdec_regs. The short-line event comes late in the cycle, so
// it only picks between the held and the stepped count at the end.

`default_nettype none

module short_count_cone (
    input  wire [7:0] count,
    input  wire       event_n,
    input  wire       select37_c,
    input  wire       address2,
    input  wire       write_enable_n,
    output wire [7:0] count_next
);

    // select37_c is high for an access at 0x03 or 0x07
    wire       clear   = select37_c & address2 & ~write_enable_n;
    wire       full    = &count;
    wire [7:0] counted = full ? count : count + 8'd1;
    wire [7:0] held    = clear ? 8'd0 : count;
    wire [7:0] stepped = clear ? 8'd1 : counted;

    assign count_next = event_n ? held : stepped;

endmodule

`default_nettype wire
