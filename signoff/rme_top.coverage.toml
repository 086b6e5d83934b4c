# -----------------------------------------------------------------------------
# rme_top.coverage.toml : coverage exclusions of the top's bench
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Table-access engine
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "rme_config"
text   = ["default: begin"]
reason = "engine_state resets to ENGINE_IDLE and is loaded only from engine_next, which always holds one of the seven named states, so the eighth code of the 3-bit state never occurs"

# The engine_free tests of ENGINE_READ and ENGINE_REGISTER are never false,
# because each of those states is entered at least six cycles after the last
# command. They stay counted, since an exclusion names the source text and
# ENGINE_DATA and ENGINE_ROWS have the same test with both arms in use.

# -----------------------------------------------------------------------------
# Lane table read-back
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "rme_lane"
text   = ["if (c_access.word == 2'd0) begin"]
reason = "the config engine in the top reads only word 0 of a byte-class row (engine_last_word is 0 for TABLE_CLASS), so the lane never sees a byte-class read of another word"

[[coverage.exclude]]
module = "rme_lane"
text   = ["if (!t_access.word[1]) begin"]
reason = "the config engine in the top reads only words 0 and 1 of a next-state or opcode-index row (engine_last_word is 1 for both), so the lane never sees a read of word 2 or 3 of those tables"
