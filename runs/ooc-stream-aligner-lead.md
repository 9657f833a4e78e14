# Stream aligner with the lead rule, out of context

The lead rule for records 2^31 apart (specification, section 5, rule 4,
limits B = 9 and R = 6) was first tried in the second compare stage of
`stream_aligner`, which gave 145 and 142 MHz. It was moved to a third
registered stage, so only a rule-4 drop takes five cycles instead of four.
`stream_aligner` alone, grade 8, seeds 1 and 2:

| Version | Fmax (MHz) | LUTs | FFs |
|---|---|---|---|
| Before the rule | 175.4 / 190.7 | 1,873 | 1,233 |
| Third stage (`25969e2`) | 167.0 / 182.5 | 1,937 | 1,256 |

Both stay above 125 MHz by a third. In the full design the hold signal
towards each link FIFO, driven from the decision, then made a path across
the device (123.05 MHz on seed 1 of `ffed2f7`); `c512a4d` drives it from
each port (`pnr-grade8-seeds-c512a4d.md`). The out-of-context run of
`c512a4d` itself was not made.
