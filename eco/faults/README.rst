Planted faults of release 1.2
=============================

Each patch plants one fault in the coincidence register or in the rules that it sets. It applies with ``patch -p1`` to a tree laid out by ``scripts/eco_tree.sh``, and its first line says what it plants. The faults were run against the six release 1.2 runs of the testbench, with this result:

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - failing runs
     - passing runs
   * - ``pass_rule_strict``
     - the pass rule needs more bursts than ``PASS_BURSTS``
     - ``pass_bursts``, ``vote_bursts``, ``coincidence_between``, ``coincidence_during``, ``coincidence_resets``
     - ``coincidence_register``
   * - ``vote_rule_strict``
     - the velocity rule needs more votes than ``VOTE_BURSTS``
     - ``pass_bursts``, ``vote_bursts``, ``coincidence_between``, ``coincidence_during``, ``coincidence_resets``
     - ``coincidence_register``
   * - ``pass_clamp_low``
     - ``PASS_BURSTS`` clamps at 1 instead of 2
     - ``coincidence_register``
     - the others
   * - ``vote_clamp_high``
     - a ``VOTE_BURSTS`` field of 5 to 7 clamps to 3 instead of 4
     - ``coincidence_register``
     - the others
   * - ``pass_reset``
     - ``PASS_BURSTS`` resets to 2
     - ``coincidence_register``, ``vote_bursts``, ``coincidence_between``, ``coincidence_during``, ``coincidence_resets``
     - ``pass_bursts``
   * - ``vote_reset``
     - ``VOTE_BURSTS`` resets to 4
     - ``coincidence_register``, ``vote_bursts``, ``coincidence_between``, ``coincidence_during``, ``coincidence_resets``
     - ``pass_bursts``
   * - ``pass_capture``
     - the pass rule reads ``PASS_BURSTS`` as it stands, not as taken at the pass start
     - ``coincidence_during``
     - the others
   * - ``vote_capture``
     - the velocity resolver reads ``VOTE_BURSTS`` as it stands, not as taken at the pass start
     - ``coincidence_during``
     - the others

``pass_bursts`` writes the register in every case that it plays, so it cannot see a wrong reset value. Only ``coincidence_during`` lands a write inside a pass, which is what the capture faults change: the pass of dwell 0 stalls behind its first plot before it reaches the two-burst reflectors, and its later candidates are resolved after the write.
