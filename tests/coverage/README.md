# Line coverage

`make coverage` builds the top-level testbench again with `--coverage-line` in
`build/tb-coverage`, runs the tb_top commands of the smoke set and then of the
full set from `tests/top/tests.list`, each in its own folder, and merges the data
with `verilator_coverage`. After each set it writes
`build/tb-coverage/coverage_<set>.txt` with the figures per file and the lines
not reached. The target is 90 % of the lines in `rtl/`, and the target fails
below it. Files in `sim/` and `tb/` are left out.

Verilator places line points on procedural code only (always blocks and their
branches, functions and tasks). A line counts when it carries at least one point,
and it is covered when every point on it was reached in at least one instance of
its module. Continuous assignments carry no point, so the counted lines are a
fraction of the source, and the report gives the non-blank line count of each
file for scale. Functions that are only evaluated during elaboration (the bit
positions in `secded_enc.v`, `secded_dec.v` and `regbus_stats.v`) count as not
reached.

A run that ends without its `coverage.dat`, a data file that does not parse, a
merge that disagrees with its inputs and a set without data all fail the target.
`make -C tests/top coverage-bad` checks the report on a cut data file
(`tests/cases/coverage_truncated.dat`) and on a missing one.

Scenario failures do not fail the coverage target. Each run's log is in
`build/tb-coverage/runs/<name>/run.log`, and the verdicts are listed as the runs
finish.
