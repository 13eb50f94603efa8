ECO scripts of earlier releases
===============================

Two releases were made by an ECO on a routed layout. Later releases build every level from its
RTL, so these scripts and patches are no longer part of the flow. They are kept as they stood at
the commits of their releases, under the path they had there, and run only from a checkout of
that commit.

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - commit
     - what the ECO does
   * - ``release-1.1``
     - 1.1
     - 5b3385a
     - adds the EVENT_SOURCE register by a functional ECO on the routed 1.0 top
   * - ``release-2.1``
     - 2.1
     - afd8765
     - lets ``rst_rx_n`` clear each ingress FIFO's core-side rx reset synchronizer through two
       spare AND2 cells, a metal-only ECO of the routed 2.0 partition

At either commit, ``make signoff`` runs the ECO after rebuilding the release it starts from (README
of that commit, section Releases). Neither the build nor CI reads this folder.
