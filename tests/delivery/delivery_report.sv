module delivery_report;

  staircase_tb bench ();

  final
    $display("delivery: %0d messages written, %0d met no other, longest of those %0d cycles, budget %0d",
             message_delivery_pkg::delivered, message_delivery_pkg::lone, message_delivery_pkg::longest,
             message_delivery_pkg::BUDGET);

endmodule
