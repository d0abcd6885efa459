# hurley-ssbi engine

The hurley-ssbi engine is an iterative SSBI-cancelling DMT receive engine,
closed as a flat ASAP7 hard macro at 1.0 GHz. The specification and the
interface are in `doc/`, and the tools and the steps they run are listed in
`tools/README.rst`.

## Test

```
make ci
```

This runs the model tests, the RTL unit tests, the testbench with its
coverage and mutants under the sign-off command, synthesis, the layout
through global placement and scan stitching with its checks, the
equivalence check and the early sign-off run. CI runs the same command through `.ci/run`.
