// Flight times of correction messages and open own updates, for simulation checks.
package message_delivery_pkg;
`ifndef SYNTHESIS

  localparam int PARTITIONS = 6;
  localparam int BUDGET = 7;
  localparam int QUIET_CYCLES = 64;

  typedef struct {
    longint unsigned sent;
    int              source;
    int              dest;
    bit              marker;
    bit              met;
    logic [22:0]     key;
  } flight_t;

  // MESSAGES ON THEIR WAY
  // A message meets another when it is sent while its source's transmit queue
  // still holds one, or while one is on its way to its destination, or when
  // another is sent to its destination before it is written. A marker counts
  // as one message to each partition.
  flight_t         flights [$];
  bit              active = 1'b0;
  longint unsigned quiet_until = 0;
  int unsigned     delivered = 0;
  int unsigned     lone = 0;
  int unsigned     longest = 0;

  // SENT
  // Called in the cycle in which the correction unit puts the message into
  // its transmit queue. Into an empty queue it leaves at once and stands in
  // the partition's output register in the next cycle, where the delivery
  // budget starts (specification, "Decoder pipeline").
  function automatic void send(longint unsigned cycle, int source, logic [31:0] data, bit queued);
    bit      marker;
    flight_t flight;
    active = 1'b1;
    marker = data[31:30] == 2'd2;
    for (int dest = 0; dest < PARTITIONS; dest++) begin
      if (marker || int'(data[6:4]) == dest) begin
        flight.sent = cycle + 1;
        flight.source = source;
        flight.dest = dest;
        flight.marker = marker;
        flight.key = data[29:7];
        flight.met = queued;
        foreach (flights[index]) begin
          if (flights[index].dest == dest) begin
            flights[index].met = 1'b1;
            flight.met = 1'b1;
          end
        end
        flights.push_back(flight);
      end
    end
  endfunction

  // GRANTED
  // Called in the cycle in which the destination's syndrome memory grants the
  // message, which writes it two cycles later. A message that met no other
  // must be written within the budget. The checks stand idle until a message
  // or an own update has been recorded, since a correction unit without its
  // simulation code records none.
  function automatic void grant(longint unsigned cycle, int dest, logic [22:0] key);
    flight_t flight;
    int      cycles;
    if (!active)
      return;
    foreach (flights[index]) begin
      if (flights[index].dest == dest && !flights[index].marker && flights[index].key == key) begin
        flight = flights[index];
        flights.delete(index);
        delivered++;
        if (!flight.met) begin
          cycles = int'(cycle + 2 - flight.sent);
          lone++;
          if (cycles > int'(longest))
            longest = cycles;
          assert (cycles <= BUDGET)
            else $error("message delivery: partition %0d wrote a message from partition %0d %0d cycles after it left, with no other message on its way",
                        dest, flight.source, cycles);
        end
        return;
      end
    end
    assert (cycle < quiet_until)
      else $error("message delivery: partition %0d granted a message into entry %0d that no partition sent", dest,
                  key[22:16]);
  endfunction

  // A marker leaves the destination's receive queue. The crossbar sends one
  // when every source has one at its head, so it takes one of each source.
  function automatic void take_marker(longint unsigned cycle, int dest);
    int found;
    if (!active)
      return;
    found = 0;
    for (int source = 0; source < PARTITIONS; source++) begin
      foreach (flights[index]) begin
        if (flights[index].dest == dest && flights[index].source == source && flights[index].marker) begin
          flights.delete(index);
          found++;
          break;
        end
      end
    end
    assert (found == PARTITIONS || cycle < quiet_until)
      else $error("message delivery: partition %0d took a marker that only %0d partitions sent", dest, found);
  endfunction

  // OWN UPDATES
  // An applied decode holds its entry open from the decision until its own
  // update and any residual have been granted. No pass may read it before.
  int own_open [PARTITIONS][128];

  function automatic void own_opened(int part, int entry, int count);
    active = 1'b1;
    own_open[part][entry] += count;
  endfunction

  function automatic void own_closed(int part, int entry);
    if (active)
      own_open[part][entry]--;
  endfunction

  function automatic void own_read(int part, int entry);
    if (!active)
      return;
    assert (own_open[part][entry] == 0)
      else $error("message delivery: partition %0d reads entry %0d before its own update was granted", part, entry);
  endfunction

  // A reset or flush empties the queues. Grants and markers that match nothing
  // are then expected for a while.
  function automatic void clear(longint unsigned cycle);
    flights.delete();
    foreach (own_open[part, entry])
      own_open[part][entry] = 0;
    quiet_until = cycle + QUIET_CYCLES;
  endfunction

`endif
endpackage
