# Run records

A run that decided something gets a short record here, whether it passed or failed. That covers every release run, every place and route whose result changed a constraint, a setting or the RTL, every seed chosen as the committed seed, and every run that found a fault. Logs, netlists and bitstreams stay under `build/` and are never committed. The one placement picture that is committed is the one of the current committed seed (`runs/placement.png`, copied from `build/pnr/seed<n>/placement.png`).

## File name and content

Name a record `runs/<stage>-<short-subject>.md`, for example `runs/pnr-dac-output-registers.md`. Begin it with a table of the facts that let you repeat the run.

| field | example |
|---|---|
| command | `make pnr SEED=1` |
| commit | output of `git rev-parse --short HEAD`, with `+changes` if the tree was not clean |
| tools | `yosys -V`, `nextpnr-ecp5 --version`, `verilator --version` as printed |
| options | anything not in `flow/settings.mk`, such as `ALLOW_TIMING_FAIL=1` |
| run time | wall clock of the stage, from its log |
| result | passed or failed, in one line |

Then write a few brief paragraphs on what was seen, its cause and the fix. Quote the lines of the reports that show it (`build/pnr/seed<n>/timing.txt`, `build/synth/utilization.txt`, `build/release/seeds.txt`), a few lines each. Where a fix followed, give a before-and-after table of the figures that moved, with the run of each column named. End with what failed or was not checked in that run. An exploratory run with `--timing-allow-fail` says so in its first line and is never quoted as a timing result.

## Figures to keep

A release record keeps the seed table of `make release` with all four seeds, the achieved frequency of every clock, the hold result, the largest routed delay of every clock crossing, the utilization against the architecture's unit estimates, the line coverage and the results of the gate-level smoke test, the four-state run and ecppack.
