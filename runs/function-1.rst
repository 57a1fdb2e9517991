function-1: mutants and coverage of the top-level bench
=======================================================

The sign-off command's mutant check on the RTL of commit c1eb89f caught 30 of
30 mutants over all modules and 15 of 20 in control logic, which passes its
bars, but five survived. Coverage over the twelve runs was 75.4% of lines
(1481 of 1965) and 58.8% of branches (677 of 1151), under the 90% bar, mostly
because the sine and cosine table's 452 case items were never reached.

The bench was extended from the specification (commit 672be14):

=========  =================================================  ==================================
Survivor   Change that the mutant makes                        Now
=========  =================================================  ==================================
92         ``pcal_config`` accepts words while dropping a      caught by ``+test=tables``
           packet                                              (long packets, status 2 and 3)
93         ``pcal_accumulator`` loads ``run_bank`` every       equivalent: the value is read only
           cycle                                               at a frame start, where it is the
                                                               same
97         ``pcal_fft`` drops a carried fault bit              caught by ``+test=reset_adc``
98         ``pcal_stream_tx`` keeps its word count after an    caught by ``+test=reset_core``
           aborted trailer                                     (two core resets)
99         ``pcal_readout`` flips bit 7 of ``slots_sent`` on   equivalent: the bit flips back
           tone words 0 and 1                                  before it is compared
=========  =================================================  ==================================

After the change the check catches 30 of 30 and 18 of 20, and coverage is
99.80% of lines and 99.83% of branches with no exclusion. Two points stay
unreached: the elastic buffer's fault while it is still filling
(``pcal_elastic_buffer.sv``, which needs ``adc_clk`` about seven times faster
than ``core_clk``) and the default of the readout's state case, whose codes 6
and 7 are never assigned. The twelve runs take 7.0 s of CPU together.
