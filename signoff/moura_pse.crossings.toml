# ============================================================================
# moura_pse.crossings.toml  Clock-domain crossings of every release
# ============================================================================
patience = 4

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Test mode bypasses both reset synchronizers, and both resets are held high
# while shifting, so in shift mode the raw pins reach the flops directly.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the resets are held high while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin into the core and both handshake reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin into the ring and both handshake reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.held_reg"]
reason = "the synchronized core reset is carried into the ring domain as core_ready"

[[crossing]]
scheme = "synchroniser"
from   = ["request_toggle_reg", "ack_toggle_reg", "range_error_reg", "extent_error_reg",
          "sequence_error_reg", "taken_count_gray[*]_reg"]
reason = "request and acknowledge toggles, sticky status bits and the Gray record count"

[[crossing]]
scheme = "qualified"
from   = ["shadow[*]_reg"]
reason = "the shadow holds still from the request until the copy, which the synchronized request enables"
