Specification
=============

.. include:: tool.rst

.. include:: blocks/fft.rst

.. include:: blocks/viterbi.rst
