# Test inputs

Test inputs that the project writes itself are kept in `tests/cases/`, and files taken from elsewhere in `tests/fixtures/`, with a note of where each came from. The testbench in `tb/` makes all its stimulus in code: samples, observation words and register traffic come from seeded generators, and NCO words and tap values from constants in its own source. The reference model's tests in `model/tests/` use constants and seeded generators in the test files, and the scan shift check writes its pattern from a seeded generator into its folder under `build/` when it runs. The macro and cell models in `tb/models/` belong to the testbench and are not inputs. The only test inputs kept as files are the planted-fault patches in `tests/cases/faults/`, which sign-off applies to a copy of the RTL. No file taken from elsewhere is used, so there is no `tests/fixtures/` yet.
