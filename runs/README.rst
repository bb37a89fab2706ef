Runs
====

Each row is one run of the flow or of the sign-off command on the full-size
design. Slack figures are in ns at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) unless the record says otherwise. A dash means the stage was not
reached or the figure was not measured. Each run that decided something has
a record beside this file.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
